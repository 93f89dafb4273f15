Flow runs
=========

Each row is a run of the flow that decided something. Timing is at the slow
corner (SS), with ideal clocks up to run 06, propagated clocks after it, and
extracted parasitics once routed. Hold is the worst of SS and FF. Area is the
design area (cells and macros) from ``report_design_area``. DRC is the
router's count of violations left after detailed routing.

The RTL was frozen at commit ``fd7a02a``. Run 09 and every later run build
that RTL; a change to it needs a reason from a report, a review or a failing
test.
The macros have a typical view alone, so every figure that passes through
one is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synth)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01_global_placement_divergence.rst>`_
     - 4,159
     - global placement, diverged (GPL-0305)
     - not run
     - not run
     - not run
     - 0.36, stalled
     - not run
     - 15,770 (floorplan)
   * - `02a <02_first_placement.rst>`_
     - 61,841
     - detailed placement
     - -1,277.1
     - -4,800,871
     - -18.0
     - 0.10
     - not run
     - 24,873
   * - `02b <02_first_placement.rst>`_
     - 65,858
     - detailed placement
     - -366.5
     - -290,658
     - -10.0
     - 0.10
     - not run
     - 25,920
   * - `03 <03_four_walkers.rst>`_
     - 63,370
     - detailed placement
     - -303.6
     - -151,518
     - -10.3
     - 0.10
     - not run
     - 25,580
   * - `04 <04_placed_timing.rst>`_
     - 60,902
     - detailed placement with setup repair
     - -8.9
     - -22.4
     - -13.4
     - 0.10
     - not run
     - 25,270
   * - `05 <05_scan_stitched.rst>`_
     - 61,174
     - detailed placement, chains stitched
     - -6.6
     - -12.6
     - -3.1
     - 0.10
     - not run
     - 25,495
   * - `06 <05_scan_stitched.rst>`_
     - 61,174
     - detailed placement, test controls buffered
     - -0.2
     - -0.2
     - -3.1
     - 0.10
     - not run
     - 25,513
   * - `07 <07_clock_tree.rst>`_
     - 61,174
     - clock tree with setup and hold repair
     - -83.4
     - -3,164.7
     - -37.8
     - 0.10
     - not run
     - 25,847
   * - `08 <08_first_route.rst>`_
     - 61,174
     - routed and extracted, GDS
     - -34.3
     - -798.5
     - -4.1
     - 0
     - 0
     - 25,762
   * - `09a <09_frozen_rtl.rst>`_
     - 64,818
     - routed and extracted, GDS, sign-off recorded
     - -44.5
     - -1,644.4
     - -8.3
     - 0
     - 1
     - 26,288
   * - `10a <10_balanced_tree.rst>`_
     - 64,818
     - routed and extracted, balanced tree, margins at global route
     - -5.8
     - -15.5
     - -5.4
     - 0
     - 0
     - 26,489
   * - `10b <10_balanced_tree.rst>`_
     - 64,818
     - threshold-voltage ECO, GDS, whole sign-off recorded
     - +1.5
     - 0.0
     - -22.6 (mbist, scan_shift; functional +5.6)
     - 0
     - 0
     - 26,489
   * - `11 <11_mbist_hold.rst>`_
     - 64,818
     - hold with the BIST select free, ECO, GDS, whole sign-off recorded
     - +4.2
     - 0.0
     - -2.5
     - 0
     - 0
     - 26,489
   * - `13 <13_clean_rebuild.rst>`_
     - 64,818
     - routed and extracted from an empty build; patch stage failed (291 DRC violations)
     - +13.6
     - 0.0
     - +1.1
     - 0
     - 0
     - not read
   * - `14 <14_clean_rebuild.rst>`_
     - 64,818
     - clean rebuild; patch routed in sessions of its own, ECO, GDS, whole sign-off
     - +13.8
     - 0.0
     - +7.4
     - 0
     - 0
     - 26,502
   * - `15 <15_single_signoff.rst>`_
     - 64,818
     - one ``make signoff`` from an empty build; run 14's stages, whole sign-off and own checks in one call
     - +13.8
     - 0.0
     - +7.4
     - 0
     - 0
     - 26,502
   * - `16 <16_walker_margin.rst>`_
     - 64,818
     - one ``make signoff`` from an empty build with the walker loop margin; sign-off passes, walker loop +160.7 ps, own clock report fails (skew 80.4 ps)
     - +28.1
     - 0.0
     - +6.0
     - 0
     - 0
     - 26,501
   * - `17 <17_leaf_balance.rst>`_
     - 64,818
     - ``make signoff`` with the walker loop margin and the leaf balance fixed; whole sign-off and all own checks pass, walker loop +184.4 ps, skew 61.8 ps
     - +20.8
     - 0.0
     - +5.6
     - 0
     - 0
     - 26,506
   * - `18 <18_release.rst>`_
     - 64,818
     - the head's flow from an empty build in two make calls (``make gds``, then ``make signoff``); SIGNOFF PASS, all own checks pass, every bench case in gate-level simulation; release 1.1
     - +20.8
     - 0.0
     - +5.6
     - 0
     - 0
     - 26,506
   * - `19 <19_gated_tree.rst>`_, `signed off <19_signoff.rst>`_
     - 65,764
     - the gated RTL from an empty build in four make calls (``make place``, ``make gds`` twice, ``make signoff``); workload power 52.67 mW against 84.83; SIGNOFF FAIL on the die area alone (46,771 um2 over 46,640), so not a release
     - +19.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 26,922
   * - `20 <20_release_outline.rst>`_
     - 65,764
     - the gated RTL from an empty build on release 1.1's outline (die 46,637 um2); tree stage: insertion 309.9 ps, skew 66.7 ps at SS (placement estimates); global route's second pass ended at -70.9 ps of setup through a hold cell that buffered a logic load with a scan input; detailed route stopped
     - -70.9
     - -5,068.6
     - +15.0
     - 0
     - not yet
     - 26,629 (tree)
   * - `21 <21_release_build.rst>`_
     - 65,764
     - run 20's build again from placement, with the tree balanced to the mean of all core flops and the hold cells' loads on failing setup paths given back at global route; GDS in ``make cts``, ``make grt`` and ``make gds`` after run 20's stages; routed skew 54.9 ps and insertion 309.6 ps at SS; ``make signoff``: SIGNOFF PASS, workload power 52.615 mW, 8 of 9 own steps pass, and the views step fails on one tap_tdo arc of the SS functional model (3.3 ps against 3.0)
     - +0.2 (sign-off)
     - 0.0
     - +6.2
     - 0
     - 0
     - 26,853
   * - `22 <22_repairs.rst>`_
     - 65,684
     - the RTL after four repairs, with the reset-to-handshake bounds timed and the 17-bump map, from an empty build on a new machine (9,715 s to GDS); ``make signoff``: SIGNOFF FAIL on IR (VSS 3.14%) and clock slew (72.1 ps at 8 pins, TT), own clock report over the insertion limit (360.3 ps at SS) and own IR check at 3.43%; workload power 54.101 mW; the other own steps pass
     - +15.9 (sign-off)
     - 0.0
     - +5.9
     - 0
     - 0
     - 27,011
   * - `24 <24_grid_tree.rst>`_
     - 68,414
     - the V1 mend, with the core straps over the last rows under the banks, the tree clustered anew and the leaf balance at a fixed mean, insertion measured from the pin, and a rebuffer stage after the ECO (one buffer, -8.2 to +7.2 ps); ``make signoff``: SIGNOFF FAIL on slew at 11 scan-enable pins of register gates (357 ps against 320 ps), own clock report over the skew limit (90.5 ps at SS), IR drop 2.21% (own) and 1.64% (sign-off), insertion 307.1 ps, workload power 52.075 mW; the other own steps pass, the scan step once its chain map, lost to a mistaken second make call, was given back
     - +7.5 (sign-off)
     - 0.0
     - +5.8
     - 0
     - 0
     - 27,262
   * - `25 <25_lead_rule_skew.rst>`_
     - 68,851
     - the pop plan's lead rule and its fallback, a skew stage after the route (5 register gates moved, routed skew 74.1 to 66.1 ps at SS) and the patch's split of wide enable nets (no pin over a limit after it); ``make signoff``: SIGNOFF FAIL on clock slew at TT at one accounting port flop (60.17 ps against 60 ps) and on the mutants group, whose new pop-plan case did not build against its netlist; own clock report passes (66.1 ps skew, 276.4 ps insertion), IR drop 2.37% (own) and 1.77% (sign-off), workload power 52.134 mW
     - +2.6 (sign-off)
     - 0.0
     - +5.4
     - 0
     - 0
     - 27,368
   * - `26 <26_tt_slew_ports.rst>`_
     - 68,851
     - run 25's layout from its skew stage, with a patch that sizes register gates for the flops' clock edge at TT on the routed extraction (one gate, ICGx3 to ICGx4) and moves 31 output port buffers nearer their pins; ``make gds`` and the sign-off command, started by a dry run of ``make signoff``, then the own steps: SIGNOFF PASS (28 groups), clock slew at TT 55.6 ps, mutants 28 of 30 and 19 of 20, all nine own steps pass (Liberty outputs within 2.2 ps of flat timing at every output, IR drop 2.37% own and 1.77% sign-off), workload power 52.135 mW
     - +2.6 (sign-off)
     - 0.0
     - +5.4
     - 0
     - 0
     - 27,368
