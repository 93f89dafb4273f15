Run 18: the head's flow from an empty build, for release 1.1
============================================================

Run 18 builds the head's flow from an empty ``build/`` on 8 threads, on the
frozen RTL (commit ``fd7a02a``), and release 1.1 is made from its final
database. Its ``make signoff`` ended with::

   SIGNOFF PASS hollyford_bls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   9 passed, 0 failed
   exit 0

and the release bars run (``signoff run --release``, 8 jobs, about 100
minutes) on the same database, at commit ``d2d4c27`` (``a46d5b7`` with the
recorded ``runs/signoff.csv``), ended with
``SIGNOFF PASS hollyford_bls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

.. image:: 18_final.jpg
   :width: 45%

The picture is of the final database (``make picture-final``). The routed
database before the patch is in ``18_routed.jpg``.

How it runs
-----------

The machine of this run builds the flow at about half the speed of the one
that ran runs 15 to 17, so a whole ``make signoff`` from an empty ``build/``
takes about eight hours (19,474 s to GDS and 8,802 s of sign-off
steps in this run), more than one working session allows. Run 18 is
therefore two make calls on one ``build/``, not the one call that release
1.1 was meant to come from:

#. ``make gds`` at commit ``418b344`` from an empty ``build/`` built
   synthesis to detailed route and was cut off by the end of the session
   while the patch stage rerouted.
#. ``make signoff`` at commit ``a46d5b7`` in the same checkout found every
   stage up to detailed route by its key, redid the patch stage whole (the
   stage empties its folder first), and went on through the ECO, final and
   GDS stages to the sign-off step. It ran from 20:16 to 00:11 (3 h 55 min).

The commits between ``418b344`` and ``a46d5b7`` change the bench, the
documents and two reports, none of which is a flow stage's input, so every
stage key is that of the head, and the sign-off step judged the head's
bench, including the three bench cases that no whole sign-off had run
before. Synthesis finished once at ``2166dfe`` with the same key before the
floorplan stage was stopped and started again from an empty folder.

Stages
------

Every stage from the tree to the final database gives run 17's figures
exactly, which was expected, because none of their inputs changed but the
comments of the two scan-mode constraint files.

.. code-block:: text

   cts: 1594 hold buffers added, 0 on the walker loop
   cts: after hold   ss setup WNS     0.0 ps, TNS       0.0 ps, hold WNS  -12.0 ps
   cts: after hold   ff setup WNS   271.1 ps, TNS       0.0 ps, hold WNS  -31.0 ps
   grt: second pass    ss setup WNS    31.6 ps, TNS       0.0 ps, hold WNS   25.8 ps
   grt: second pass    ff setup WNS   306.6 ps, TNS       0.0 ps, hold WNS   15.0 ps
   [INFO DRT-0199]   Number of violations = 38997.
   [INFO DRT-0199]   Number of violations = 8153.
   [INFO DRT-0199]   Number of violations = 7361.
   [INFO DRT-0199]   Number of violations = 359.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   patch: routed   ss setup WNS    20.8 ps, TNS       0.0 ps, hold WNS   14.1 ps
   patch: routed   ff setup WNS   311.3 ps, TNS       0.0 ps, hold WNS    5.6 ps
   patch: 46 cells changed, listed in changes.csv; 32 nets to reroute
   patch: route round 1 ended with 0 violations on 0 nets, 0 DRC markers
   patch: patched 0 pins over the slew, load or fanout limit
   eco: 0 swaps in all, listed in swaps.csv
   final: ss setup WNS    20.8 ps, TNS       0.0 ps, hold WNS   14.1 ps
   final: ff setup WNS   322.2 ps, TNS       0.0 ps, hold WNS    5.6 ps

Stage times in seconds. A bench, mutants and coverage run of 6 jobs ran
beside place to global route, and a gate-level simulation trial of 6 jobs
beside the patch:

.. code-block:: text

   synth 214, floorplan 30, pdn 103, tap 120, scan 31, place 1,155,
   cts 2,178, grt 5,491, route 4,877, patch 4,421, eco 461, final 363,
   gds 30 (19,474 s to GDS)
   signoff run: 5,777 s, 8 jobs, beside the own checks

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  crossings    22 of 22 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 657 s
   PASS  macros       11 of 11 items passed, 2139 s
   PASS  bench        17 of 17 items passed, 2319 s
   PASS  parasitics   3 of 3 items passed, 3019 s
   PASS  electrical   25 of 25 items passed, 3020 s
   PASS  slack        96 of 96 items passed, 3030 s
   PASS  corners      17 of 17 items passed, 3030 s
   PASS  equiv        6 of 6 items passed, 3330 s
   PASS  coverage     3 of 3 items passed, 3655 s
   PASS  rtl          6 of 6 items passed, 3946 s
   PASS  routing      6 of 6 items passed, 4447 s
   PASS  exceptions   3 of 3 items passed, 4472 s
   PASS  clocks       44 of 44 items passed, 4473 s
   PASS  constrained  33 of 33 items passed, 4474 s
   PASS  sdc          44 of 44 items passed, 4474 s
   PASS  power        5 of 5 items passed, 4721 s
   PASS  gatesim      24 of 24 items passed, 4950 s
   PASS  ir           2 of 2 items passed, 5020 s
   PASS  drc          3 of 3 items passed, 5212 s
   PASS  mutants      2 of 2 items passed, 5773 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hollyford_bls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Gate-level simulation ran all twelve bench runs on the synthesized and the
final netlist from four starts each, so the cases ``review_stack_order``,
``review_stack_overtake`` and ``review_mark_arrival`` now pass at gate level
too. ``--record`` wrote the sign-off figures to ``runs/signoff.csv``, and
every figure there equals run 17's: setup +21.2 ps at SS (functional and
scan capture, +49.7 ps in MBIST), hold +5.8 ps at FF (+10.9 ps at TT,
+15.8 ps at SS), power 84.83 mW and 725,953 um of wire.

Own checks in the same make call
--------------------------------

.. code-block:: text

   clock core_clk ss: 10623 sinks (16 macro pins), insertion 311.3 ps (u_cmd.snap_rsp_head[2]_reg/CLK), skew 61.8 ps (earliest g_bank[1].u_ram.u_macro/clk)
   clock core_clk ff: 10623 sinks (16 macro pins), insertion 219.7 ps (u_cmd.snap_rsp_head[2]_reg/CLK), skew 54.6 ps (earliest g_bank[1].u_ram.u_macro/clk)
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF
   vt: 86217 cells, LVT 71807, RVT 11518, SLVT 2892, SLVT share 3.35% (limit 28%)
   check: utilization 0.580 (target 0.53)
   check: floorplan PASS
   scan_shift_sim: chains of 669 to 670 flops, 10715 in all
   scan_shift_sim: PASS
   reset_xcheck: PASS
   mbist_netlist: PASS, 11 runs
   ir: ss VSS worst drop 9.9 mV, 1.58% of 0.63 V, limit 3.0%: ok
   ir: ff VSS worst drop 11.9 mV, 1.55% of 0.77 V, limit 3.0%: ok
   ir: PASS
   liberty_check: func ss, 82 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: func ff, 82 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: scan_shift ss, 18 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: scan_shift ff, 18 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   views: PASS, 16 views in build/views
   9 passed, 0 failed

The own checks ran one after another beside the sign-off command and ended
8,802 s after the sign-off step began, the views step last (3,029 s).

``make walker-loop``, which is not a step of ``make signoff``, ran after the
sign-off command on the same database with sign-off's SS parasitics:

.. code-block:: text

   loop: worst walker loop g_bank[1].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_macro/addr_in[1], slack 184.4 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS

Before and after
----------------

Run 14 is the database of release 1.0, run 17 the first whole sign-off with
the walker loop margin and the fixed leaf balance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 17
     - Run 18
   * - Setup at SS, sign-off
     - +14.5 ps
     - +21.2 ps
     - +21.2 ps
   * - Hold at FF, sign-off
     - +7.5 ps
     - +5.8 ps
     - +5.8 ps
   * - Walker loop at SS (review row R8, 117.6 ps)
     - +94.0 ps, missed
     - +184.4 ps
     - +184.4 ps
   * - Core insertion and skew at SS
     - 306.6, 68.8 ps
     - 311.3, 61.8 ps
     - 311.3, 61.8 ps
   * - Core insertion and skew at FF
     - 224.3, 62.6 ps
     - 219.7, 54.6 ps
     - 219.7, 54.6 ps
   * - Port registers from the mean arrival, SS / FF
     - 20.8 / 17.3 ps
     - 17.1 / 10.6 ps
     - 17.1 / 10.6 ps
   * - Standard cells (fillers out), SLVT share
     - 86,215, 3.10%
     - 86,217, 3.35%
     - 86,217, 3.35%
   * - Workload power, sign-off
     - 84.75 mW
     - 84.83 mW
     - 84.83 mW
   * - Own IR drop on VSS at 1.25 x the workload, SS / FF
     - 1.45 / 1.40%
     - 1.58 / 1.55%
     - 1.58 / 1.55%
   * - Sign-off's IR drop, worst rail
     - 1.83%
     - not kept
     - 1.90% (13.3 mV, VSS)
   * - Gate-level simulation
     - 24 of 24, without the three newest cases
     - 24 of 24, without the three newest cases
     - 24 of 24, every case

Power of the release database
-----------------------------

Sign-off's power check gives 84.83 mW on the workload run at TT, over a
window of 104.9 us. The activity comes from the RTL run without cell delays,
so glitch power is left out, and the macros' figures come from their
Liberty views plus the power that the specification states for them
(3.0 mW for each link bank and 1.2 mW for each regfile, 19.2 mW in all),
which makes every macro figure an estimate.

.. list-table::
   :header-rows: 1

   * - Group
     - Power
     - Share
   * - Macros (Liberty 38.0 mW, stated 19.2 mW)
     - 57.21 mW
     - 67.4%
   * - Sequential (flops)
     - 11.56 mW
     - 13.6%
   * - Clock tree
     - 9.89 mW
     - 11.7%
   * - Combinational
     - 6.17 mW
     - 7.3%
   * - Total
     - 84.83 mW
     -

By kind, the 65.63 mW that the timer computes (everything but the stated
macro power) is 55.22 mW internal, 8.98 mW switching and 1.44 mW leakage.
Summed from sign-off's ``power/instances.tsv``, the four link banks take
9.72 mW in their views and the six regfiles 28.29 mW, almost all of it
internal power. The views charge a fixed energy on each edge of each macro
clock pin, whatever the enables do, and a regfile has two clock pins
(``rclk`` and ``wclk``) against the link bank's one. So the macros' view
power follows the clock, not the traffic.

``make macro-access`` counts the enables on the RTL workload run (87,068
cycles after initialization) against what the run's commands and walks
need:

.. list-table::
   :header-rows: 1

   * - Macros
     - Accesses a cycle
     - Needed a cycle
   * - Link banks (4)
     - 2.635 enables
     - 2.631 (commands and walks)
   * - Descriptor regfiles (4)
     - 0.947 reads, 0.989 writes
     - 0.900 commands
   * - Bitmap regfiles (2)
     - 0.263 reads, 0.373 writes
     - 0.369 marks

The block makes about the accesses that its traffic needs, so the power
left to win in the macros lies in their clocks: a regfile that is neither
read nor written in a cycle still gets two clock edges.

``make cell-census`` on the final database:

.. code-block:: text

   census: class           LVT      RVT     SLVT    total
   census: flop          10717        0      106    10823
   census: clock             1        0      810      811
   census: hold              0     2842        1     2843
   census: logic         52928     8676     1975    63579
   census: physical     109595    14136     3272   127003
   census: macros 10

The tree's cells are SLVT but one, the hold and delay cells RVT, and the
logic mostly LVT. The 2,843 hold cells (1,594 from the tree stage, 1,236 and
13 from the two passes of global route) are 3.6% of the 78,056 cells that are not
physical. The physical cells are the 8,161 taps and 118,842 fillers.

Not checked
-----------

* Run 18 is two make calls on one ``build/``, as described above, not one
  call from an empty ``build/``. No stage was built twice with different
  inputs, but the flow was not run through in one go.
* The power figures rest on the macros' typical-only views and the stated
  macro power, and leave glitches out.
* The workload is the only activity for power. No other bench run was
  weighed.

The release bars run passed every group, the record included (20 of 20
figures within 2% of ``runs/signoff.csv``).
