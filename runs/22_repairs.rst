Run 22: the repaired RTL from an empty build folder
====================================================

Run 22 lays out the RTL after four repairs found once run 21 was signed off:
the pop plan takes the fullest free stack also while it takes frees, walkers
and reclaim get turns at a busy link bank once a pass is late, a severed
queue's tail is not marked, and reclaim holds back the bank of a free stack
whose walk stopped at an uncorrectable word. The functional and MBIST
constraints time the reset-to-handshake bounds again, every flow stage that
reads them follows the synchronizers' clear arcs, and both IR checks feed
the grid from a bump array at 50 um pitch.

The machine was new, so ``build/`` began empty
(``/var/cache/hollyford_bls/run22``). ``make gds`` ran at commit ``cd1ed9e``
on 8 threads from 12:40 and took 9,715 s, and ``make signoff`` ran at commit
``fc60b30``, whose stage keys are the same (the commits between them change
documents and a bench that is not in the signoff configuration).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synth
     - 116
     - 65,684 cells (run 21: 65,754)
   * - floorplan, pdn, tap, scan
     - 14, 51, 52, 12
     - utilization 0.530 on release 1.1's outline; 10,770 scan flops
   * - place
     - 500
     - setup -7.1 ps, hold -1.0 ps after its repair (placement estimates)
   * - cts
     - 1,983
     - flop spread 43.7 ps after the leaf balance; 3,754 hold cells; SS
       setup 0.0 ps, hold -20.2 ps (SS) and -46.3 ps (FF)
   * - grt
     - 2,764
     - SS setup +30.2 ps, hold +19.2 ps (SS) and +15.0 ps (FF), overflow 0
       on every layer; 1,435 hold cells more
   * - route
     - 2,339
     - 0 violations
   * - patch
     - 1,510
     - 375 cells changed and 36 nets rerouted with 0 violations
   * - eco, final, gds
     - 186, 174, 14
     - no swap needed

The machine ran the stages about twice as fast as run 21's (place 500 s
against 1,189 s, cts 1,983 s against 4,097 s).

.. code-block:: text

   grt: first route    ss setup WNS   -43.9 ps, TNS   -3803.1 ps, hold WNS   -6.3 ps
   [INFO RSZ-0032] Inserted 1380 hold buffers.
   grt: after timing   ss setup WNS    -2.2 ps, TNS      -2.2 ps, hold WNS   19.2 ps
   [INFO RSZ-0032] Inserted 55 hold buffers.
   grt: second pass    ss setup WNS    30.2 ps, TNS       0.0 ps, hold WNS   19.2 ps
   grt: second pass    ff setup WNS   299.6 ps, TNS       0.0 ps, hold WNS   15.0 ps
   grt: no hold cell on a failing setup path
   patch: routed   ss setup WNS    15.7 ps, TNS       0.0 ps, hold WNS   17.1 ps
   patch: routed   ff setup WNS   306.5 ps, TNS       0.0 ps, hold WNS    2.1 ps
   patch: routed 15 pins over the slew, load or fanout limit
   patch: patched  ss setup WNS    15.7 ps, TNS       0.0 ps, hold WNS   17.0 ps
   patch: patched  ff setup WNS   306.5 ps, TNS       0.0 ps, hold WNS    5.8 ps
   patch: patched 1 pins over the slew, load or fanout limit
   final: ss setup WNS    15.7 ps, TNS       0.0 ps, hold WNS   17.0 ps
   final: ff setup WNS   306.9 ps, TNS       0.0 ps, hold WNS    5.8 ps

Setup lost 14.5 ps from global route to extraction, against run 21's
25.7 ps, and the final block keeps +15.7 ps at SS where run 21 ended at
-0.1 ps. The worst SS path now runs from ``u_cmd.enq_s4_valid_reg`` through
the admission counters' update into ``u_accounting.wa_diff[10]_reg``. The
bank-to-regfile write-data path that limited run 21 is no longer among the
worst.

The one pin the patch left over its limit is the input of a clock buffer,
``clkbuf_leaf_90_core_clk/A``, at 320.2 ps against 320 ps. The patch's
repair leaves clock nets alone, and the ECO found no faster flavor for the
driver.

Own steps
---------

``make signoff`` began at 15:25, with the ``signoff run`` in the background
and our own steps one after another:

.. code-block:: text

   clock core_clk ss: 10678 sinks (16 macro pins), insertion 360.3 ps (u_accounting.wa_admit[6]_reg/CLK), skew 77.9 ps (earliest u_link_array.scrub_code_q[135]_reg/CLK)
   clock core_clk ss: macros -9.8 to 15.7 ps before the flops' mean of 313.4 ps
   FAIL: core_clk ss insertion 360.3 ps over the 350 ps limit
   clock core_clk ff: 10678 sinks (16 macro pins), insertion 267.1 ps (u_accounting.wa_admit[6]_reg/CLK), skew 69.0 ps (earliest u_link_array.g_wbuf[2].g_entry[2].data_q[1]_reg/CLK)
   vt: 91001 cells, LVT 72261, RVT 14713, SLVT 4027, SLVT share 4.43% (limit 28%)
   check: utilization 0.591 (target 0.53)
   check: floorplan PASS
   scan_shift_sim: chains of 673 to 674 flops, 10770 in all
   SCAN SHIFT PASS: 16 chains, 2696 shift cycles
   RESET XCHECK PASS: power-up with TCK parked, core, ring and TAP resets
   reset: PASS 7 paths within their bounds at SS
   mbist_netlist: PASS, 11 runs

The clock tree misses the specification's insertion limit by 10.3 ps at SS,
where run 21 had 309.6 ps. The miss was already there at the tree stage:
the tree as built put the core flops at 270.8 to 406.4 ps (mean 309.7 ps),
about 21 ps later than run 21's 245.3 to 372.8 ps (mean 288.5 ps) on a
netlist of nearly the same size, and the leaf balance, which lifts the early
flops toward the mean, ended at 314.5 to 358.2 ps. A trial build of the same
RTL with the V1 mend on this machine (run 23, stopped at detailed route)
built its tree as late (mean 309.0 ps). Why the tree as built is later than
run 21's is not yet read. The tree stage, the placement and the tools'
builds on this machine are the candidates.

``make walker-loop`` on the final database with sign-off's SS parasitics:

.. code-block:: text

   loop: worst walker loop to the bank address, g_bank[3].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_macro/addr_in[0], slack 164.1 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: worst walker loop to the bank gate enable, g_bank[3].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_clock_gate.u_icg/ENA, slack 208.7 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS

``make cell-census``:

.. code-block:: text

   census: flop          10701        0      177    10878
   census: gate              0        0      644      644
   census: clock             1        0      968      969
   census: hold              0     6423        0     6423
   census: logic         53398     8290     2238    63926
   census: behind clock gates, 6047 flops and 16 macro clock pins
   census: hold cell loads, flop D 55, flop SI 4676, hold cell 1334, logic 530

Hold cells are 6,423, against run 21's 5,317, and 4,676 of them drive scan
inputs.

The views step passed, and with it the SS functional model's tap_tdo arcs
that failed in run 21 (now 1.3 and 1.6 ps early against the 3.0 ps
tolerance):

.. code-block:: text

   liberty_check: tap       tap_tdo           output tap_tck  fall fall    193.0    194.2    203.9   -1.3    186.5 ok
   liberty_check: tap       tap_tdo           output tap_tck  fall rise    203.2    204.8    215.0   -1.6    197.0 ok
   liberty_check: PASS build/views/ss/hollyford_bls_ss.lib

``make signoff`` ended after 4,638 s with 7 steps passed and 3 failed (the
clock report, our IR check and the sign-off command).

The layout picture is ``runs/22_final.jpg``.

Static IR drop
--------------

Both IR checks now read one map of 17 bumps at least 50 um apart (9 VDD, 8
VSS), where runs up to 21 fed each rail from its own 50 um lattice (35 bumps
in all). The grid is unchanged. Our own check at 1.25 times the heaviest
load:

.. code-block:: text

   ir: 17 bumps over 46637 um2 (at most 18), closest pair 50.0 um apart, VDD (38.580, 32.300) and VDD (88.580, 32.300)
   ir: ss solved at 1.25 x workload, 55.0 mW
   ir: ss VDD worst drop 12.1 mV, 1.92% of 0.63 V, limit 3.0%: ok
   ir: ss VSS worst drop 21.6 mV, 3.43% of 0.63 V, limit 3.0%: FAIL
   ir: ff solved at 1.25 x workload, 71.7 mW
   ir: ff VDD worst drop 13.8 mV, 1.79% of 0.77 V, limit 3.0%: ok
   ir: ff VSS worst drop 26.4 mV, 3.43% of 0.77 V, limit 3.0%: FAIL

Run 21 had 1.94% (VSS, SS) and 1.97% (VSS, FF) on the old map. Sign-off's
check fails the same way (below). With half the bumps on the same straps,
current runs farther along M9 and M8 to reach a bump, so the grid needs
straps placed for the sparser map, which is a change of the power-grid stage
and a new run.

Sign-off
--------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2716 s
           fail drop/VSS: 3.1439 % (at most 3), 22 mV at clkbuf_4_6__f_core_clk (90.882, 94.5)
   FAIL  clocks       40 of 44 items passed, 3220 s
           fail slew/func/TT: 72.127 ps (at most 60), u_accounting.wa_admit[6]_reg/CLK; 8 of 10878 pins over
   figures: ... synth_cells=65674 die_area_um2=46637 ... power_mw=54.101 period_ns=1.176 setup_slack_ns=0.015943 hold_slack_ns=0.005913 ... pass_bound=43636
   SIGNOFF FAIL hollyford_bls (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed, among them slack (96 items, setup +15.9 ps and
hold +5.9 ps), electrical, power (54.101 mW on the workload, against
run 21's 52.615 mW and the target of 60), gatesim (24 of 24), coverage,
mutants, equiv, drc and lvs. The clock slew miss and the insertion miss fall
on the same flop, so one slow branch of the core tree is the likely common
cause. Its input net shows the only pin that the patch left over a limit,
``clkbuf_leaf_90_core_clk/A`` at 320.2 ps, driven by
``clkbuf_4_14__f_core_clk`` (BUFx16f) with 16 loads; whether that buffer
feeds ``u_accounting.wa_admit[6]_reg`` was not traced. The misses stand in
``signoff/pending``, which the run read before they were listed, so its
verdict is FAIL and not OPEN.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Setup at SS (sign-off)
     - +0.155 ps
     - +15.9 ps
   * - Hold (sign-off)
     - +6.2 ps
     - +5.9 ps
   * - Core insertion, skew at SS (routed)
     - 309.6 ps, 54.9 ps
     - 360.3 ps, 77.9 ps
   * - Workload power (sign-off)
     - 52.615 mW
     - 54.101 mW
   * - Worst IR drop, own check
     - 1.97% (VSS, FF, 35 bumps)
     - 3.43% (VSS, SS and FF, 17 bumps)
   * - Hold cells
     - 5,317
     - 6,423
   * - SLVT share
     - 3.98%
     - 4.43%
   * - Walker loop at SS
     - +166.0 ps
     - +164.1 ps
   * - Synthesized cells (sign-off)
     - 65,754
     - 65,674

What is next
------------

The V1 mend (a ``word_error`` flop per queue, after run 22) needs a layout
run, and that run needs two fixes first: straps for the 17-bump map in the
power-grid stage, and the cause of the late tree found and mended in the
tree stage. Run 23 built the V1 RTL on this machine through global route
(``/var/cache/hollyford_bls/run23``, commit ``ef32ff8``, SS setup +10.7 ps at
global route) and was stopped at detailed route, since its tree was as late
as run 22's. It took 2,740 more cells at synthesis (68,424 against 65,684
and utilization 0.537).
