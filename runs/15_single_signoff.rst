Run 15: one make signoff from an empty build
=============================================

Run 15 is a single ``make signoff`` at commit ``0300c43``, in a fresh
checkout whose ``build/`` was an empty folder, on 8 threads
(``FLOW_THREADS=8``, the default), on the frozen RTL (commit ``fd7a02a``).
It ran from 23:09 to 02:17 (3 h 8 min) and ended with::

   SIGNOFF PASS hollyford_bls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   9 passed, 0 failed
   exit 0

The nine steps are the ``signoff run`` and the eight own checks of
``make signoff`` (clock report, SLVT share, floorplan, scan shift, four-state
reset, MBIST on the netlist, IR drop, hand-off views). Commit ``0300c43``
changes only ``make signoff`` against run 14's flow: the command now runs in
the background (8 jobs) while the own checks run one after another beside it
(at most 6 threads each), and the make stops with the count of both.

.. image:: 15_routed.jpg
   :width: 45%

Same stages as run 14
---------------------

Every stage key is run 14's (route ``3002299b7f264acc``, patch
``3823a916694bc2e3``, ECO ``90aa8d5cf0e230c0``, final ``c89f1a365f91ca51``,
GDS ``2c6702611123e4e4``), and every report line read matches: the same
violation counts in detailed route (7,360, 475, 44, 8, 8, 0) and 1,050,524
vias; the patch at +13.8 ps SS setup and +7.4 ps FF hold with no pin over a
limit; 86,215 cells with 2,670 SLVT. ``--record`` wrote the 18 sign-off
figures to ``runs/signoff.csv``, which git shows unchanged: every figure
equals run 14's.

Stage times
-----------

This machine ran the stages about twice as fast as run 14's:

.. code-block:: text

   synth 91 s, floorplan 17, pdn 51, tap 48, scan 13, place 491, cts 812,
   grt 1,562, route 2,356, patch 1,726, eco 178, final 149, gds 13
   (7,507 s to GDS)
   signoff run: 2,935 s, 8 jobs, beside the own checks
   own checks, one after another: 3,792 s from the start of the sign-off step

Global route, route and patch ran beside run 16 (its record), so their
times are longer than alone; their results are not.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   25 of 25 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        96 of 96 items passed
   PASS  corners      17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  clocks       44 of 44 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          44 of 44 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: ... wire_length_um=7.2585e+05 power_mw=84.755 period_ns=1.176 setup_slack_ns=0.014468 hold_slack_ns=0.007478 timed_endpoints=88121 ...

Own checks in the same make call
--------------------------------

.. code-block:: text

   clock core_clk ss: 10623 sinks (16 macro pins), insertion 306.6 ps, skew 68.8 ps
   clock core_clk ff: 10623 sinks (16 macro pins), insertion 224.3 ps, skew 62.6 ps
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF
   vt: 86215 cells, LVT 71865, RVT 11680, SLVT 2670, SLVT share 3.10% (limit 28%)
   check: utilization 0.580 (target 0.53)
   check: floorplan PASS
   scan_shift_sim: chains of 669 to 670 flops, 10715 in all
   scan_shift_sim: PASS
   reset_xcheck: PASS
   mbist_netlist: PASS, 11 runs
   ir: ss VSS worst drop 9.1 mV, 1.45% of 0.63 V, limit 3.0%: ok
   ir: ff VSS worst drop 10.8 mV, 1.40% of 0.77 V, limit 3.0%: ok
   ir: PASS
   liberty_check: func ss, 82 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: func ff, 82 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: scan_shift ss, 18 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: scan_shift ff, 18 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   views: PASS, 16 views in build/views

Walker loop (design review R8)
------------------------------

``make walker-loop`` is not a step of ``make signoff``. Run after it on
run 15's final database with sign-off's SS parasitics, with the clock paths
now expanded in its report (lines of that report):

.. code-block:: text

                59.9    7.1  289.7 ^ g_bank[2].u_ram.u_macro/clk (fakeram7_2048x39)
                60.1    7.3 1426.7 ^ g_bank[0].u_ram.u_macro/clk (fakeram7_2048x39)
                      -35.0 1391.7   clock uncertainty
                       12.0 1403.7   clock reconvergence pessimism
                      -50.0 1353.7   library setup time
                              94.0   slack (MET)
   loop: worst walker loop g_bank[2].u_ram.u_macro/rd_out[1] to g_bank[0].u_ram.u_macro/addr_in[6], slack 94.0 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: FAIL

Of the 39.0 ps between the two banks' clocks, most is the timer's on-chip
variation derate (late 1.05, early 0.95) on the parts of their clock paths
that they do not share: without the derate the launch clock arrives at about
275.9 ps and the capture clock at about 263.9 ps, 12 ps apart, and the
pessimism given back on the shared part is 12.0 ps. Balancing the banks'
clocks alone would thus give the loop about 12 ps, not the 39 ps that the
run 14 record and the review row had assumed. Run 16 takes another way, in
its own record.
