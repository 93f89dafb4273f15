Run 17: walker loop margin with the leaf balance fixed
======================================================

Run 17 is a single ``make signoff`` at commit ``2e5306c``, on 8 threads,
on the frozen RTL (commit ``fd7a02a``). It carries both changes after
run 15: the walker loop margin in the repair stages (run 16) and the tree
stage's leaf balance fixed at the cause of run 16's skew miss. Its
``build/`` held run 16's stages from synthesis to placement, whose keys are
unchanged by ``2e5306c``, so make began at the tree stage. It ran from 02:32 to 06:04 and ended with ``9 passed, 0 failed``.

.. image:: 17_routed.jpg
   :width: 45%

Result
------

.. code-block:: text

   clock core_clk ss: 10623 sinks (16 macro pins), insertion 311.3 ps (u_cmd.snap_rsp_head[2]_reg/CLK), skew 61.8 ps (earliest g_bank[1].u_ram.u_macro/clk)
   clock core_clk ff: 10623 sinks (16 macro pins), insertion 219.7 ps (u_cmd.snap_rsp_head[2]_reg/CLK), skew 54.6 ps (earliest g_bank[1].u_ram.u_macro/clk)
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF
   vt: 86217 cells, LVT 71807, RVT 11518, SLVT 2892, SLVT share 3.35% (limit 28%)
   check: floorplan PASS
   scan_shift_sim: PASS
   reset_xcheck: PASS
   mbist_netlist: PASS, 11 runs
   loop: worst walker loop g_bank[1].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_macro/addr_in[1], slack 184.4 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS

   views: PASS, 16 views in build/views
   SIGNOFF PASS hollyford_bls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=7.2595e+05 power_mw=84.834 period_ns=1.176 setup_slack_ns=0.021238 hold_slack_ns=0.005756 ...
   ir: ss VSS worst drop 9.9 mV, 1.58% of 0.63 V, limit 3.0%: ok
   ir: ff VSS worst drop 11.9 mV, 1.55% of 0.77 V, limit 3.0%: ok
   9 passed, 0 failed

The walker loop line is from ``make walker-loop`` with sign-off's SS
parasitics, run beside the make call. Sign-off's worst setup slack is
+21.2 ps at SS (functional and scan capture; +49.7 ps in MBIST) and its
worst hold slack +5.8 ps at FF (``free_cell[12]`` to
``u_freelist.push_cell_q[12]_reg/D``), +10.9 ps at TT and +15.8 ps at SS.
The port registers lie within 17.1 ps (SS) and 10.6 ps (FF) of the mean
clock arrival. So every sign-off group and every own step passes, and the
walker loop keeps 184.4 ps against the 117.6 ps that review row R8 asks.
The figures that ``--record`` wrote into this checkout's ``runs/signoff.csv``
were not committed, since that file holds run 15's record.

The tree stage
--------------

The leaf balance now counts a leaf's own delay from its buffer's input, and
gives a leaf that stays early with no later net in reach a buffer in front
of its own. In this run it placed 122 such buffers (BUFx4, SLVT), and the
tree stage's spread after the balance fell from run 16's 90.7 ps to
53.2 ps. Hold repair after the tree then had less to do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Core flop spread after the balance (placement estimate)
     - 90.7 ps
     - 53.2 ps
   * - Hold after the tree's repair, SS / FF
     - -35.1 / -65.0 ps
     - -12.0 / -31.0 ps
   * - Hold buffers added at the tree stage
     - 1,668
     - 1,594
   * - Global route, second pass: SS setup, hold SS / FF
     - +27.0, +19.7 / +6.7 ps
     - +31.6, +25.8 / +15.0 ps
   * - Routed and extracted: SS setup, FF hold
     - +28.1, +2.4 ps
     - +20.8, +5.6 ps
   * - Patched: SS setup, FF hold
     - +28.1, +6.0 ps
     - +20.8, +5.6 ps
   * - Core clock skew over every sink, routed, SS / FF
     - 80.4 / 78.8 ps
     - 61.8 / 54.6 ps
   * - Walker loop at SS, sign-off's parasitics
     - +160.7 ps
     - +184.4 ps

Detailed route ended with 0 violations (38,997, 8,153, 7,361, 359, 13, 0),
and the patch changed 46 cells, rerouted 32 nets in one round and left
no violation and no pin over a limit. The ECO swapped nothing.

Stage times
-----------

.. code-block:: text

   cts 925 s, grt 2,743, route 2,432, patch 1,971, eco 216, final 162, gds 14
   (synthesis to placement kept from run 16)

Place to patch ran beside other work on the machine (a bench and mutants
run at 4 to 6 jobs), so their times are longer than alone.
