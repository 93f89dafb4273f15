Run 24: the V1 mend, the power grid under the banks and a new clock tree
=========================================================================

Run 24 lays out the RTL with the word-error mend of design review V1, which
no run had built. Before it, the power grid, the clock tree and the own
clock report were changed, each for a cause read on run 22's databases:

* Power grid (commit ``91239ad``). Run 22's worst VSS drop sat on a clock
  buffer in the last row under the bank pair, whose VSS rail ran 27 um from
  any M5 strap: the macro grids' halo, as wide as the rows' cut, stopped the
  core straps short of those rows. Elsewhere the VSS drop stayed under
  14 mV. The macro grids' halo is now 1.0 um, so the core straps reach every
  row that holds cells; a probe of every M2 rail against the M5 straps over
  it, run by hand and not kept in the tree, found two VSS rail pieces more than 6 um from a strap on run 22's grid
  and none on run 24's. The M9 straps and the bump map are unchanged.
* Clock tree (commits ``37e5cb7`` and ``b5aa684``). On run 22's routed block
  the 400 latest flops all sat behind five leaf buffers of the south-west
  branch that drove 15 or 16 register gates each at 65 to 79 ps of slew, and
  the latest one behind a leaf that the balance had moved onto such a leaf.
  The balance now moves no leaf onto a net of 12 loads or more. On run 24's
  placement the tree as built put the latest flops 402 ps out, all behind
  the register gates of the north-east channel, which the builder's own tree
  for the gates reached from a branch 57 um west and 61 um south of them. The
  gates are now clustered eight within 45 um (three levels) and the flops
  thirty within 50 um (four levels, one fewer). The balance keeps the mean of
  the tree as built, where run 22's rose from 309.7 to 335.2 ps as its delay
  buffers made more leaves early, delays only leaves more than 18 ps early,
  and reaches 65 um. Trials of the tree stage up to the balance, on the same
  placement and placement estimates:

  .. list-table::
     :header-rows: 1

     * - Tree stage
       - Flops after the balance
       - Mean
       - Spread
     * - as in run 22, with the 12-load limit
       - 275.0 to 369.7 ps
       - 323.0 ps
       - 94.7 ps
     * - fixed mean and delay gap, reach 45 um
       - 280.5 to 369.1 ps
       - 314.9 ps
       - 88.6 ps
     * - new clustering, fixed mean, reach 45 um
       - 272.1 to 356.3 ps
       - 310.1 ps
       - 84.3 ps
     * - new clustering, fixed mean, reach 65 um (this run)
       - 286.9 to 360.6 ps
       - 311.0 ps
       - 73.6 ps

  A buffer in front of every tree load more than 50 um from its driver was
  tried too: with the old clustering it cut the latest flop from 402.4 to
  377.9 ps as built, with the new one it raised it from 354.9 to 377.5 ps,
  so it was left out.
* Clock report (commit ``f1442dc``). Insertion now counts from the block's
  clock pin, as the integration notes define it and as the hand-off views
  carry it. Up to run 22 the report counted the delay of the BUFx4 driving
  cell that the constraints put on every input into its 66 um of wire from
  the pin to the first tree buffer (31.8 ps with the late derate in run 22's
  SS path reports). On run 22's final
  database the report now reads 335.9 ps at SS where it read 360.3 ps (skew
  77.9 ps either way); that run's SS view gives ``core_clk`` a
  ``max_clock_tree_path`` of 345.7 ps. With ``CLOCK_INSERTION_LIMIT=330`` the
  report fails on that database, as it should.
* Rebuffer stage (commit ``d824eb2``), added during the run, below.

The build folder was ``/var/cache/hollyford_bls/run24``, empty at the start.
``make place`` ran at commit ``91239ad`` and ``make gds`` at ``b5aa684``;
the stage keys of synthesis to placement are the same at both. The
rebuffer stage was then added at ``d824eb2`` and ``make gds`` run again,
which built the rebuffer, final and GDS stages. ``make signoff`` ran at
``a9b4a67``, whose stage keys are those of ``d824eb2``. Every stage ran on 8
threads.

A second ``make gds`` was started by mistake while ``make place`` was still
placing, and stopped a minute later. Its stage start had emptied the place
stage's folder, so the place log and the scan chain map that the stitch
writes there were lost; the database and netlist came from the first call,
which ended after it. The loss showed when ``make signoff``'s
scan step found no chain map. The place stage was then run once more into a
folder of its own with the same input and thread count (485 s). Its
database and netlist match the first call's byte for byte (the same MD5
sums), so its chain map, lockup list and log were copied into the stage's
folder, and the scan step was run again on its own (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synth
     - 89
     - 68,424 cells
   * - floorplan, pdn, tap, scan
     - 15, 57, 58, 13
     - utilization 0.537 on release 1.1's outline; 11,283 scan flops
   * - place
     - 611
     - log and chain map from the rerun (above)
   * - cts
     - 1,093
     - flop spread 73.6 ps after the balance (placement estimate); 3,309
       hold cells; SS setup -33.1 ps
   * - grt
     - 1,893
     - SS setup -2.5 ps, hold +23.5 ps (SS) and +15.0 ps (FF), overflow 0 on
       every layer; 99 hold cells more
   * - route
     - 2,164
     - 0 violations
   * - patch
     - 1,092
     - 361 cells changed and 462 nets rerouted with 0 violations
   * - eco
     - 160
     - 17 swaps
   * - rebuffer
     - 891
     - one buffer, 4 nets rerouted with 0 violations
   * - final, gds
     - 134, 11
     -

.. code-block:: text

   grt: first route    ss setup WNS   -52.6 ps, TNS   -2191.9 ps, hold WNS  -17.4 ps
   grt: second pass    ss setup WNS    -2.5 ps, TNS      -7.8 ps, hold WNS   23.5 ps
   grt: second pass    ff setup WNS   269.8 ps, TNS       0.0 ps, hold WNS   15.0 ps
   patch: routed   ss setup WNS   -26.9 ps, TNS    -105.0 ps, hold WNS   17.1 ps
   patch: patched  ss setup WNS   -13.7 ps, TNS     -51.9 ps, hold WNS   17.0 ps
   patch: patched  ff setup WNS   280.0 ps, TNS       0.0 ps, hold WNS    5.6 ps
   eco: after eco      ss setup WNS    -8.2 ps, TNS     -30.0 ps, hold WNS   17.0 ps
   rebuffer: 4 SS setup endpoints under 3.0 ps, 1 long wires on their paths
   rebuffer: rebuffer_late_029528 on _034913_, driven by _080782_/Y (106.1 ps), loads _080783_/B (113.0 ps)
   rebuffer: rebuffered ss setup WNS     7.2 ps, TNS       0.0 ps, hold WNS   17.0 ps
   rebuffer: rebuffered ff setup WNS   280.0 ps, TNS       0.0 ps, hold WNS    5.6 ps
   final: ss setup WNS     7.2 ps, TNS       0.0 ps, hold WNS   17.0 ps
   final: ff setup WNS   280.0 ps, TNS       0.0 ps, hold WNS    5.6 ps

Setup lost 24.4 ps from global route to extraction. After the ECO, four
endpoints still missed at SS, all the write data of regfiles 2 and 3
(``wdata_in[45]`` and ``wdata_in[13]``), behind one XNOR2x2 in the channel
between banks 2 and 3 whose one load stood 60 um south of it (17 fF of wire,
113 ps of slew at the load). The patch's timing repair had not buffered that
wire. The new rebuffer stage puts a buffer at the driver of each such wire on
a path that still misses, and reroutes the nets that it touches; its one
BUFx6f took SS setup from -8.2 to +7.2 ps.

Clock tree
----------

.. code-block:: text

   clock core_clk ss: 11191 sinks (16 macro pins), insertion 307.1 ps (u_accounting.g_port[32].admit[12]_reg/CLK), skew 90.5 ps (earliest g_bank[3].u_ram.u_macro/clk)
   clock core_clk ss: macros 8.1 to 29.8 ps before the flops' mean of 246.4 ps
   FAIL: core_clk ss skew 90.5 ps over the 80 ps limit
   clock core_clk ff: 11191 sinks (16 macro pins), insertion 241.9 ps (u_accounting.g_port[32].admit[12]_reg/CLK), skew 88.0 ps (earliest g_bank[3].u_ram.u_macro/clk)
   FAIL: core_clk ff skew 88.0 ps over the 80 ps limit

Insertion is within its limit (307.1 ps at SS from the pin), and skew is
not. After the tree stage, on placement estimates, the same report read
293.1 ps and 64.8 ps; routing added 25.7 ps of skew, against 38.4 ps in run
22 (39.5 to 77.9 ps). The routed sinks at SS, by 10 ps bins:

.. code-block:: text

   210 2   220 1179   230 4158   240 2386   250 1553   260 436   270 690   280 501   290 238   300 48

The latest 40 are all accounting port flops. The four of them traced sit
behind register gate copies at about (4 to 13, 60 to 72) um, which hang on
one leaf buffer, ``clkbuf_leaf_76_core_clk`` at (31, 28) um with ten loads,
249 ps out of it at SS with the late derate; its driver
``clkbuf_3_0_0_core_clk`` has 18 loads. The earliest sink is link
bank 3's clock pin at 216.6 ps, 29.8 ps before the flops' mean, and the
earliest flops are at 218.8 ps. Whether the balance put those gates on that
leaf, with its reach of 65 um, or the builder did was not traced.

Own steps
---------

``make signoff`` began at 20:45, with the ``signoff run`` in the background
and our own steps one after another. It ended after 3,090 s with 7 steps
passed and 3 failed: the clock report (skew, above), the scan step (no chain
map, above) and the sign-off command (below).

.. code-block:: text

   vt: 92545 cells, LVT 75310, RVT 14024, SLVT 3211, SLVT share 3.47% (limit 28%)
   check: utilization 0.597 (target 0.53)
   check: floorplan PASS
   scan_shift_sim: FAIL: missing chain map build/flow/place/6ba7a716182541d5/chains.csv
   RESET XCHECK PASS: power-up with TCK parked, core, ring and TAP resets
   reset: PASS 7 paths within their bounds at SS
   mbist_netlist: PASS, 11 runs
   ir: PASS
   views: PASS, 16 views in build/views

``make scan-sim-final`` on its own, once the chain map was back:

.. code-block:: text

   scan_shift_sim: chains of 705 to 706 flops, 11283 in all
   SCAN SHIFT PASS: 16 chains, 2824 shift cycles
   scan_shift_sim: PASS

The chain map was back before the views step began, and that step passed.
``make walker-loop`` on the final database with sign-off's SS parasitics:

.. code-block:: text

   loop: worst walker loop to the bank address, g_bank[1].u_ram.u_macro/rd_out[1] to g_bank[2].u_ram.u_macro/addr_in[0], slack 163.7 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: worst walker loop to the bank gate enable, g_bank[2].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_clock_gate.u_icg/ENA, slack 232.0 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS

Sign-off
--------

.. code-block:: text

   FAIL  electrical   13 of 25 items passed, 1696 s
           fail slew/func/SS: 11 pins over; worst u_accounting.g_port[11].u_gate.u_icg/SE 0.3572 ns (at most 0.32), u_accounting.g_port[60].u_gate.u_icg/SE 0.357 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 2220 s
   PASS  clocks       44 of 44 items passed, 2261 s
   PASS  mutants      2 of 2 items passed, 3006 s
   figures: ... synth_cells=68414 die_area_um2=46637 ... power_mw=52.075 period_ns=1.176 setup_slack_ns=0.007541 hold_slack_ns=0.005837 ... pass_bound=43636
   SIGNOFF FAIL hollyford_bls (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir group passes at 1.64% (VDD) and 1.63% (VSS) worst drop, and the
clocks group, which failed run 22 on clock slew, passes. Every other group
passed, among them slack (setup +7.5 ps, hold +5.8 ps), power (52.075 mW
on the workload), gatesim (24 of 24), coverage (98.0% of lines and 95.2% of
branches by the design's own bench), mutants, equiv, lvs and drc.

The electrical group fails at the same 11 pins in every mode and corner, the
scan-enable (SE) pins of the accounting's port register gates and their
copies, up to 357 ps at SS against 320 ps. All of them lie on one net,
``net23449``: 81 SE pins over 30 x 58 um in the south-west corner, behind one
repair buffer, ``load_slew23451`` (BUFx24). The routed patch's own count of
pins over a limit was 12 before its repair and 12 after it, so that repair
did not reach them; why was not read. Run 22's patch took its pins over a
limit from 15 to 1. The miss stands in
``signoff/pending``, written after the run had started, so the verdict is
FAIL and not OPEN.

Static IR drop
--------------

Our own check at 1.25 times the heaviest load, on the same 17-bump map:

.. code-block:: text

   ir: 17 bumps over 46637 um2 (at most 18), closest pair 50.0 um apart, VDD (38.580, 32.300) and VDD (88.580, 32.300)
   ir: ss solved at 1.25 x workload, 52.8 mW
   ir: ss VDD worst drop 11.9 mV, 1.89% of 0.63 V, limit 3.0%: ok
   ir: ss VSS worst drop 13.9 mV, 2.21% of 0.63 V, limit 3.0%: ok
   ir: ff solved at 1.25 x workload, 68.0 mW
   ir: ff VDD worst drop 13.4 mV, 1.74% of 0.77 V, limit 3.0%: ok
   ir: ff VSS worst drop 16.8 mV, 2.18% of 0.77 V, limit 3.0%: ok
   ir: PASS

Run 22 had 3.43% on VSS at both corners.

Census
------

``make cell-census``:

.. code-block:: text

   census: flop          11276        0      115    11391
   census: gate              0        0      640      640
   census: clock             1        0      415      416
   census: hold              0     5770        1     5771
   census: logic         55872     8254     2040    66166
   census: behind clock gates, 6047 flops and 16 macro clock pins
   census: hold cell loads, flop D 44, flop SI 4124, hold cell 1327, logic 372, macro pin 1

The tree has 416 buffers where run 22's had 969, and hold cells are 5,771
against 6,423; 4,124 of them still drive scan inputs.

The layout picture is ``runs/24_final.jpg``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - Setup at SS (sign-off)
     - +15.9 ps
     - +7.5 ps
   * - Hold (sign-off)
     - +5.9 ps
     - +5.8 ps
   * - Core insertion at SS, from the pin (routed)
     - 335.9 ps (360.3 ps with the driver)
     - 307.1 ps
   * - Core skew at SS, FF (routed)
     - 77.9 ps, 69.0 ps
     - 90.5 ps, 88.0 ps
   * - Worst IR drop, own check
     - 3.43% (VSS)
     - 2.21% (VSS, SS)
   * - Worst IR drop, sign-off
     - 3.14% (VSS)
     - 1.64% (VDD)
   * - Workload power (sign-off)
     - 54.101 mW
     - 52.075 mW
   * - Tree buffers, hold cells
     - 969, 6,423
     - 416, 5,771
   * - SLVT share
     - 4.43%
     - 3.47%
   * - Walker loop at SS
     - +164.1 ps
     - +163.7 ps
   * - Synthesized cells (sign-off)
     - 65,674
     - 68,414

What is next
------------

Two misses are left, both in the clock and scan-enable nets of the
accounting's register gates in the south-west corner:

* Skew. The latest flops hang on gate copies 60 um from their leaf buffer,
  and routing added 25.7 ps to the tree stage's estimate. Candidates, none
  tried: a balance reach back at 45 um with the new clustering (84.3 ps on
  the placement estimate, against 73.6 ps at 65 um, but with shorter moves),
  or an ECO that moves those gates' clock pins to a nearer net on the routed
  database, whose effect on the setup paths into the port registers must be
  read first, since they are now clocked late.
* Slew at the SE pins. A trial after the run, by hand on the final database
  with its extracted parasitics and the test controls free as in the patch,
  found the same 12 SE pins over 320 ps (up to 376.6 ps on the flow's own
  extraction), and ``repair_design`` counted one slew violation and left it
  as it was. The net needs a buffer tree of its own by location, as a routed
  ECO in the rebuffer stage or before the tree in placement.
