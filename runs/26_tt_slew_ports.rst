Run 26: register gates sized for TT on the routed block, output buffers beside their pins
=========================================================================================

Run 26 starts from run 25's skew database and mends run 25's two misses,
each for a cause read on run 25's final database:

* Clock slew at TT (commit ``a138f14``). Sign-off read 60.17 ps at TT
  against 60 ps at ``u_accounting.g_port[15].diff[6]_reg/CLK``. The pin is
  one of 14 flops behind that port's register gate, an ICGx3 whose routed
  net carries 11.1 fF of wire (16.4 to 18.0 fF in all); the tree stage sizes
  the register gates at SS on placement estimates, and no stage times the
  flops' clock edge at TT. A new session script, ``flow/clock_slew_tt.tcl``,
  reads the TT views, the database and an extraction and lists every flop
  clock pin over a threshold with the cell that drives its net. The patch
  runs it on the routed extraction and gives each register gate behind a
  pin over 57 ps the next cell of the tree stage's list, and runs it again
  on the patched database.
* Views (same commit). The views step failed by 0.1 ps at the SS functional
  arc ring_clk to ring_in_ready. The model gives an output's delay at the
  port buffer and leaves out the wire from there to the pin, whose
  resistance carries the top's 10 fF: ring_in_ready's buffer stood 5.4 um
  from its pin, 2.8 ps of wire at SS, in the crowded ring edge of the south
  side. The patch now moves each output port buffer that stands more than
  1.5 um from its pin into the place of the cell of its own outline nearest
  the pin, if that brings it at least 1 um nearer and the other cell has
  100 ps of SS setup slack at its output; port buffers and clock cells are
  never taken. The model check now compares every output of its mode, not
  seven samples: on run 25's SS model it fails six arcs, up to 3.3 ps at
  ``ring_out_data[6]``, where the samples showed one.

The same commit corrects a unit slip in the setup guards of the patch's and
the ECO's hold steps, which scaled a slack in ps as if it were in seconds and
so skipped only cells with negative setup slack. Neither step used the guard
in run 25 or in this run (no delay cell and no hold swap).

The build folder ``/var/cache/hollyford_bls/run26`` began as a copy of
run 25's, so synthesis to the skew stage are run 25's databases, whose keys
are unchanged. ``make gds`` ran at commit ``a138f14`` and rebuilt the patch,
ECO, rebuffer, final and GDS stages on 8 threads.

``make signoff`` was not called as such. A dry run, ``make -n signoff``,
given at commit ``b68bb2f`` to confirm that no stage would be rebuilt, ran
the sign-off command for real, since make runs a recipe line that names
``$(MAKE)`` even under ``-n``, and in the sub-make the whole
``signoff-steps`` recipe is such a line. Its own steps, called from that
line by make, inherited ``-n`` and only printed their commands; the dry run
listed no stage to rebuild. The sign-off command ran to its end, with the
stage keys of ``a138f14`` (the commits between touch documents, a bench case
and ``signoff/pending``). The own steps were then run for real, one after
another with the same arguments as ``signoff-steps`` gives them, by a shell
loop started 31 minutes after the command.

After the sign-off, commit ``8411c6e`` changed only a comment in
``flow/patch.tcl``, which gives the patch and every later stage new keys.
``make gds`` at that commit rebuilt them on 8 threads from the same skew
database: the patched and final databases, the final DEF and the final
netlist are identical to this run's by MD5 (final database
``a15945fa9a91``), and the two GDS files, of equal size, differ only in 1,176
bytes of the structures' date fields. So the sign-off and own steps above
stand for the databases that ``make`` builds at that commit.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synth to skew
     - run 25's
     - 68,851 cells; routed skew 66.1 ps at SS after the skew stage
   * - patch
     - 1,919
     - 1 register gate ICGx3 to ICGx4 for TT; 31 output buffers moved
       nearer their pins; 5 enable nets split onto 30 copies as in run 25;
       393 cells changed and 242 nets rerouted with 0 violations; no pin
       over a limit
   * - eco, rebuffer
     - 279, 219
     - nothing to swap, nothing to buffer
   * - final, gds
     - 225, 17
     - design area 27,368 um2

.. code-block:: text

   patch: routed   ss setup WNS   -12.1 ps, TNS     -34.6 ps, hold WNS    2.2 ps
   patch: routed   ff setup WNS   298.6 ps, TNS       0.0 ps, hold WNS   -3.4 ps
   clock_slew_tt: 11395 flop clock pins, worst 60.47 ps at u_accounting.g_port\[15\].diff\[6\]_reg/CLK, 5 over 57.0 ps
   patch: 1 register gates to resize for the clock edge at TT
   patch: 86 output port buffers beyond 1.5 um of their pins, 31 to move
   patch: register gate u_accounting.g_port\[15\].u_gate.u_icg from ICGx3_ASAP7_75t_SL to ICGx4_ASAP7_75t_SL
   patch: ring_in_ready's buffer output24468 from 5.4 to 1.9 um of its pin, in place of input24407 (BUFx2_ASAP7_75t_L)
   patch: ring_out_data[6]'s buffer output24498 from 4.3 to 1.9 um of its pin, in place of input24401 (BUFx2_ASAP7_75t_L)
   patch: ring_out_data[13]'s buffer output24474 from 4.5 to 3.0 um of its pin, in place of input24386 (BUFx2_ASAP7_75t_L)
   patch: 393 cells changed, listed in changes.csv; 242 nets to reroute
   patch: route round 1 ended with 0 violations on 0 nets, 0 DRC markers
   patch: patched  ss setup WNS     2.2 ps, TNS       0.0 ps, hold WNS   13.1 ps
   patch: patched  ff setup WNS   298.6 ps, TNS       0.0 ps, hold WNS    5.3 ps
   patch: patched 0 pins over the slew, load or fanout limit
   clock_slew_tt: 11395 flop clock pins, worst 55.91 ps at u_link_array.wb_fresh_q\[72\]_reg/CLK, 0 over 57.0 ps
   final: ss setup WNS     2.2 ps, TNS       0.0 ps, hold WNS   13.1 ps
   final: ff setup WNS   298.6 ps, TNS       0.0 ps, hold WNS    5.3 ps

The 31 buffers took the places of 16 input port buffers (those behind the
ring inputs' hold buffers, which are not on the port net), 10 hold buffers
and 5 other BUFx2 cells. The other 55 outputs found no cell of their outline
that would bring them 1 um nearer; 86 outputs stand more than 1.5 um from
their pins because the first row lies 1.08 um above the south edge.

Own steps
---------

The own steps ran one after another from 09:48, while the sign-off command
(started 09:17) was still running, and ended 6,410 s later:

.. code-block:: text

   clock core_clk ss: 11195 sinks (16 macro pins), insertion 276.4 ps (u_link_array.g_wbuf[3].g_entry[17].data_q[2]_reg/CLK), skew 66.1 ps (earliest g_desc[0].u_ram.u_macro/rclk)
   clock core_clk ff: 11195 sinks (16 macro pins), insertion 207.4 ps (u_link_array.scrub_code_q[126]_reg/CLK), skew 60.7 ps (earliest g_desc[0].u_ram.u_macro/rclk)
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF
   vt: 93620 cells, LVT 75341, RVT 14661, SLVT 3618, SLVT share 3.86% (limit 28%)
   check: utilization 0.599 (target 0.53)
   check: floorplan PASS
   scan_shift_sim: chains of 705 to 706 flops, 11287 in all
   SCAN SHIFT PASS: 16 chains, 2824 shift cycles
   RESET XCHECK PASS: power-up with TCK parked, core, ring and TAP resets
   reset: PASS 7 paths within their bounds at SS
   mbist_netlist: PASS, 11 runs
   ir: ss VDD worst drop 12.2 mV, 1.94% of 0.63 V, limit 3.0%: ok
   ir: ss VSS worst drop 14.9 mV, 2.37% of 0.63 V, limit 3.0%: ok
   ir: ff VDD worst drop 13.9 mV, 1.81% of 0.77 V, limit 3.0%: ok
   ir: ff VSS worst drop 18.1 mV, 2.35% of 0.77 V, limit 3.0%: ok
   liberty_check: ring      ring_in_ready     output ring_clk rise rise    275.4    276.5    290.4   -1.1    189.7 ok
   liberty_check: func ss, 196 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: func ff, 196 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: scan_shift ss, 44 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: scan_shift ff, 44 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   views: PASS, 16 views in build/views
   9 passed, 0 failed

All nine own steps pass. The Liberty check now compares every output of
each model: at SS the outputs come 0.7 to 2.1 ps early in the functional
model (``ring_out_data[7]`` and ``[9]`` the most) and 0.7 to 2.2 ps in the
scan shift model, at FF 0.5 to 1.4 ps; the inputs agree to 0.0 ps.
ring_in_ready, 3.1 ps early in run 25, is 1.1 ps early.

``make walker-loop`` on the final database with sign-off's SS parasitics,
after the sign-off command:

.. code-block:: text

   loop: worst walker loop to the bank address, g_bank[2].u_ram.u_macro/rd_out[0] to g_bank[3].u_ram.u_macro/addr_in[6], slack 189.2 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: worst walker loop to the bank gate enable, g_bank[2].u_ram.u_macro/rd_out[0] to g_bank[3].u_ram.u_clock_gate.u_icg/ENA, slack 219.1 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS

``make cell-census`` on the final database:

.. code-block:: text

   census: gate              0        0      618      618
   census: clock             1        0      423      424
   census: hold              0     5447        1     5448
   census: logic         55924     9214     2436    67574
   census: hold cell loads, flop D 94, flop SI 3790, hold cell 1253, logic 457, macro pin 12

The layout picture is ``runs/26_final.jpg``.

Sign-off
--------

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1893 s
   PASS  slack        96 of 96 items passed, 1899 s
   PASS  clocks       44 of 44 items passed, 3347 s
   PASS  ir           2 of 2 items passed, 3659 s
   PASS  gatesim      24 of 24 items passed, 3965 s
   PASS  mutants      2 of 2 items passed, 4511 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 16 (all): rtl/bls_reset_sync.sv:29: u_core_rst_sync.g_copy[7].release_q is never reset
           note: survivor 19 (all): rtl/hollyford_bls.sv:115: u_marker.marker_init_done stuck at 1 in 'cmd_init_done & link_init_done & marker_init_done', in the logic of init_done_q
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 90 (control): rtl/bls_link_array.sv:652: u_link_array.g_wbuf[3].post_select[45] inverted as the condition of 'if (post_select[i][m]) begin', in the logic of u_link_array.g_wbuf[3].g_entry[15].bit_q
   figures: ... synth_cells=68841 ... power_mw=52.135 period_ns=1.176 setup_slack_ns=0.002592 hold_slack_ns=0.005407 ... pass_bound=43676
   SIGNOFF PASS hollyford_bls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks group passes: clock slew at TT is 55.589 ps at most, at
``u_link_array.wb_fresh_q[72]_reg/CLK`` behind a leaf buffer, in every
mode. Slack passes at +2.6 ps setup and +5.4 ps hold, as in run 25. Survivor
101 of run 25's mutants, the inverted forward term of the dequeue count's
parity check, is killed by the new deq_total run of ``parity_live_tb``; 16,
19 and 90 are argued in the verification notes as changing nothing that a
bench can tell apart at the ports.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Setup at SS (sign-off)
     - +2.6 ps
     - +2.6 ps
   * - Hold (sign-off)
     - +5.4 ps
     - +5.4 ps
   * - Clock slew at TT (sign-off)
     - 60.17 ps at one pin
     - 55.59 ps
   * - Core insertion at SS, from the pin (routed)
     - 276.4 ps
     - 276.4 ps
   * - Core skew at SS, FF (routed)
     - 66.1 ps, 60.7 ps
     - 66.1 ps, 60.7 ps
   * - Pins over the slew limit (sign-off)
     - 0
     - 0
   * - Worst IR drop, own check
     - 2.37% (VSS, SS)
     - 2.37% (VSS, SS)
   * - Worst IR drop, sign-off
     - 1.77%
     - 1.77%
   * - Workload power (sign-off)
     - 52.134 mW
     - 52.135 mW
   * - Mutants caught, all and control (sign-off)
     - 28 of 30, 18 of 20 (rerun of the group alone)
     - 28 of 30, 19 of 20
   * - Liberty model against flat timing, SS functional
     - 3.1 ps at one of 82 sampled pairs
     - 0.7 to 2.1 ps early at all 196 pairs
   * - Tree buffers, hold cells
     - 424, 5,448
     - 424, 5,448
   * - SLVT share
     - 3.86%
     - 3.86%
   * - Walker loop at SS
     - +189.2 ps
     - +189.2 ps

What is next
------------

* The output buffers that found no cell to trade places with stand up to
  3.5 um from their pins (``ring_out_data[9]`` and ``[18]``), and their
  model arcs are within 2.1 ps of flat timing; a denser ring edge could
  bring the check near its 3 ps again.
* The TT check sizes register gates only. A leaf buffer's flops at 55.9 ps
  (``u_link_array.wb_fresh_q[72]``) are the nearest to the 60 ps limit, and
  no stage would mend one that routing took over it.
