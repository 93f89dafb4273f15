Run 25: the pop plan's lead rule, a routed skew repair and split enable nets
==========================================================================

Run 25 lays out the RTL with the pop plan's lead rule and its fallback, the
first run of either, and mends run 24's two misses, each for a cause read on
run 24's routed databases:

* Pop plan (merge ``9a52f2c``, commit ``91ad894``). Since the earlier pop
  plan repair the plan took the stack that had just taken a free whenever the
  stacks were level, the pops followed the frees onto one bank, and the
  enqueue and free links refused transfers at ordinary bank shares (up to 7
  frees in a window of uniform traffic). A stack being pushed is now skipped
  unless it leads every other non-empty stack by 64 cells, and when that
  skips every stack that could be popped, the pushed stacks are planned
  again. The review of the rule found that without that fallback two stacks
  freed in turn stopped the allocate link. The benches are in the
  verification notes (``make pop-plan``, ``make full-rate``). Synthesis gave
  68,851 cells, against 68,424 in run 24.
* Skew (commit ``2bce183``). On run 24's routed block the 40 latest sinks
  were accounting port flops behind register gates on leaf nets of the
  gates' own tree. Compared flop by flop with the tree stage's estimate,
  those leaves came 25 to 46 ps later once routed, where the tree as a whole
  came 5 ps earlier: their branch net (``clknet_3_0_0_core_clk``, 18 loads)
  and leaf nets of up to 60 um routed at 146 to 176 ps of slew against 76
  to 102 ps estimated. A trial that split those nets onto copies of their
  drivers in the patch left the skew at 92.8 ps. The new skew stage after
  the route moves the clock pin of each register gate whose flops come
  more than 72 ps after the earliest sink to an earlier tree net within
  25 um, reroutes, extracts and measures, in up to two passes, and keeps the
  best database. On run 24's routed database it took the own clock report's
  skew to 68.6 ps at SS and 65.1 ps at FF (two passes, 47 and 8 gates), with
  FF hold at -38.9 ps for the patch to repair.
* Scan-enable slew (commit ``91514b9``). The routed scan-enable net of the
  accounting's register gates reached 380 ps at its far loads in the flow's
  own extraction, 10 um from its BUFx24 driver already 250 ps, and the
  patch's ``repair_design`` left it. The patch now splits every buffered net
  of more than 16 loads whose far load sees more than 300 ps onto BUFx6f
  copies of its driver, placed beside it on the same input, a copy for each
  group of at most 16 far loads within 30 um. On run 24's routed database it
  split four enable nets onto 34 copies and left no pin over a limit. Copies
  at the groups' centres, tried first, left 394 ps at their own inputs.

The build folder was ``/var/cache/hollyford_bls/run25``, empty at the start.
``make route`` ran at commit ``91ad894`` and ``make gds`` at ``b3ca685``;
the stage keys of synthesis to route are the same at both. ``make signoff``
ran at ``a2ec4e1``, whose stage keys are those of ``b3ca685``. Every stage
ran on 8 threads.

The rebuffer stage found nothing to buffer and wrote its input unchanged
with Tcl's ``file copy``, which keeps the source's modification time cut to
whole seconds. The copy was therefore older than the ECO database it came
from, and the first ``make signoff`` call began to build the rebuffer stage
again, emptying its folder. That call was stopped before any sign-off step
ran, the rebuffer stage was run again with ``make rebuffer`` (the same
database, MD5 ``60624adab287`` like the ECO's), its database's time was set
between the ECO's and the final stage's, and ``make signoff`` was started
again, with nothing to rebuild. Left alone, every own step of ``make
signoff`` would have rebuilt the rebuffer and final stages under the
running sign-off command.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synth
     - 131
     - 68,851 cells
   * - floorplan, pdn, tap, scan
     - 16, 64, 59, 16
     - utilization 0.538 on release 1.1's outline; 11,287 scan flops
   * - place
     - 694
     -
   * - cts
     - 1,422
     - 439 register gate copies for 163 gates; flop spread 56.8 ps after
       the balance (placement estimate); 3,255 hold cells
   * - grt
     - 4,641
     - SS setup +10.7 ps, hold +15.0 ps (SS) and +14.5 ps (FF), overflow 0 on
       every layer
   * - route
     - 3,212
     - 0 violations
   * - skew
     - 1,260
     - one pass, 5 gates moved, 6 nets rerouted with 0 violations
   * - patch
     - 1,510
     - 5 enable nets split onto 30 copies, 330 cells changed and 125 nets
       rerouted with 0 violations; no pin over a limit
   * - eco, rebuffer
     - 230, 227
     - nothing to swap, nothing to buffer
   * - final, gds
     - 226, 25
     -

.. code-block:: text

   grt: first route    ss setup WNS   -69.3 ps, TNS   -2610.4 ps, hold WNS   -6.9 ps
   grt: second pass    ss setup WNS    10.7 ps, TNS       0.0 ps, hold WNS   15.0 ps
   skew: routed   ss setup WNS   -12.1 ps, TNS     -34.6 ps, hold WNS    3.2 ps
   skew: core clock sinks 243.2 to 321.7 ps at SS, spread 78.5 ps, goal 72.0 ps
   skew: 5 register gates with flops after 315.2 ps, 386 tree nets
   skew: core clock sinks 243.2 to 312.5 ps at SS after pass 1, spread 69.4 ps
   skew: spread 69.4 ps from 78.5 ps, skew_1.odb is kept
   patch: routed 22 pins over the slew, load or fanout limit
   patch: 5 nets of more than 16 loads with a load over 300.0 ps to split
   patch: net24741 (332.6 ps at its slowest load) split, 57 of 76 loads on 8 copies of BUFx6f_ASAP7_75t_R beside its driver
   patch: patched  ss setup WNS     2.2 ps, TNS       0.0 ps, hold WNS   12.2 ps
   patch: patched  ff setup WNS   298.6 ps, TNS       0.0 ps, hold WNS    5.3 ps
   patch: patched 0 pins over the slew, load or fanout limit
   final: ss setup WNS     2.2 ps, TNS       0.0 ps, hold WNS   12.2 ps
   final: ff setup WNS   298.6 ps, TNS       0.0 ps, hold WNS    5.3 ps

The global route stage took 4,641 s against 1,893 s in run 24, most of it
in its second setup repair, which began at +1.9 ps with 77 endpoints inside
the 3 ps margin and wrote nothing to its log for 40 minutes. The first route
met -69.3 ps at SS on the free stacks' pop issue registers
(``u_freelist.issue_cell_q``), the path through the new lead and fallback
terms, and the first repair took it to +2.1 ps. The skew stage's arrivals
are the late ones at SS with the 5% derate taken back, counted from the
input driver, so they read higher than the own clock report's.

Clock tree
----------

The own clock report on the routed database before the skew stage, with the
skew stage's extraction, and on the final database:

.. code-block:: text

   route  clock core_clk ss: 11195 sinks (16 macro pins), insertion 284.4 ps (u_link_array.g_wbuf[3].g_entry[15].data_q[3]_reg/CLK), skew 74.1 ps (earliest g_desc[0].u_ram.u_macro/rclk)
   route  clock core_clk ff: 11195 sinks (16 macro pins), insertion 210.2 ps (u_link_array.g_wbuf[3].g_entry[15].data_q[3]_reg/CLK), skew 63.5 ps (earliest g_desc[0].u_ram.u_macro/rclk)
   final  clock core_clk ss: 11195 sinks (16 macro pins), insertion 276.4 ps (u_link_array.g_wbuf[3].g_entry[17].data_q[2]_reg/CLK), skew 66.1 ps (earliest g_desc[0].u_ram.u_macro/rclk)
   final  clock core_clk ss: macros -5.9 to 37.3 ps before the flops' mean of 247.6 ps
   final  clock core_clk ff: 11195 sinks (16 macro pins), insertion 207.5 ps (u_link_array.scrub_code_q[126]_reg/CLK), skew 60.7 ps (earliest g_desc[0].u_ram.u_macro/rclk)
   final  clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF

The tree stage's placement estimate read 57.1 ps of skew at SS, and routing
added 17.0 ps, against 25.7 ps in run 24. This run's tree put fewer register
gates behind slow routed nets than run 24's did: only five gates came more
than 72 ps after the earliest sink on the routed block, where run 24's
routed database had 51. The skew stage moved those five and took the skew to
66.1 ps, within the limit with 13.9 ps to spare.

Census
------

``make cell-census`` on the final database:

.. code-block:: text

   census: flop          11255        0      140    11395
   census: gate              0        0      618      618
   census: clock             1        0      423      424
   census: hold              0     5447        1     5448
   census: logic         55924     9214     2436    67574
   census: hold cell loads, flop D 94, flop SI 3790, hold cell 1253, logic 457, macro pin 12

The layout picture is ``runs/25_final.jpg``.

Own steps
---------

``make signoff`` began at 05:27, with the ``signoff run`` in the background
and our own steps one after another:

.. code-block:: text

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
   ir: PASS
   liberty_check: ring      ring_in_ready     output ring_clk rise rise    281.7    284.8    299.1   -3.1    197.7 FAIL
   liberty_check: func ss, 82 pairs, 1 failed at 3.0 ps, 0 through a typical-only macro

``make signoff`` ended with 8 steps passed and 2 failed: the views step,
whose SS functional Liberty view gives the ring_clk to ring_in_ready arc
3.1 ps off flat timing against the 3.0 ps allowed (one of 82 pairs; run 21
failed the same check on another arc by 0.3 ps, run 22 and 24 passed it),
and the sign-off command (below). The views miss stands in
``signoff/pending``; why the model and flat timing part on that arc was not
read.

``make walker-loop`` on the final database with sign-off's SS parasitics:

.. code-block:: text

   loop: worst walker loop to the bank address, g_bank[2].u_ram.u_macro/rd_out[0] to g_bank[3].u_ram.u_macro/addr_in[6], slack 189.2 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: worst walker loop to the bank gate enable, g_bank[2].u_ram.u_macro/rd_out[0] to g_bank[3].u_ram.u_clock_gate.u_icg/ENA, slack 219.1 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS

Sign-off
--------

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 2905 s
   PASS  slack        96 of 96 items passed, 2909 s
   PASS  ir           2 of 2 items passed, 3824 s
   FAIL  clocks       40 of 44 items passed, 3967 s
           fail slew/func/TT: 60.17 ps (at most 60), u_accounting.g_port[15].diff[6]_reg/CLK; 1 of 11395 pins over
   FAIL  mutants
           error run: the bench does not build: %Error: tests/cases/pop_plan_tb.sv:468:72: Can't find definition of 'u_freelist' in dotted scope/variable: 'dut.u_freelist'
   figures: ... synth_cells=68841 ... power_mw=52.134 period_ns=1.176 setup_slack_ns=0.002581 hold_slack_ns=0.005407 ... pass_bound=43676
   SIGNOFF FAIL hollyford_bls (not signed off): 26 passed; failed: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical group, which failed run 24 at 11 scan-enable pins, passes:
the patch's split left no pin over a limit. Slack passes at +2.6 ps setup
and +5.4 ps hold, the ir group at 1.77%, and bench, gatesim (24 of 24),
coverage (98.0% of lines, 95.2% of branches), power (52.134 mW), equiv,
lvs and drc pass.

The clocks group fails on clock slew at TT at one flop clock pin, 60.17 ps
against 60 ps in every mode. The flow's repairs check slew at SS and FF
against the libraries' limits and never the 60 ps TT clock limit, so a
clock net just over it is not seen before sign-off. The miss stands in
``signoff/pending``. Run 24 passed this check.

The mutants group did not run: the ``two_stacks`` case, ported into the
pop-plan bench from the review's probe, read the free list's counters
through the design hierarchy, which the mutants check's netlist does not
have. The case reads them no more since commit ``f7eb905``, and the case
still fails on the RTL before the fallback. The mutants group alone, rerun on the mended bench after the run
(``signoff run --only mutants``, 1,621 s), passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1621 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 90 (control): rtl/bls_link_array.sv:652: u_link_array.g_wbuf[3].post_select[45] inverted as the condition of 'if (post_select[i][m]) begin', in the logic of u_link_array.g_wbuf[3].g_entry[15].bit_q
           note: survivor 101 (control): rtl/bls_cmd.sv:423: '~deq_s2_hit_deq' inverted in '~deq_s2_hit_mark & ~deq_s2_hit_deq', in the logic of u_cmd.deq_total_parity_error

Survivors 16 and 19 are the two that the verification notes already argue.
Survivors 90 and 101 are new to this draw of the changed RTL and have no
better test yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - Setup at SS (sign-off)
     - +7.5 ps
     - +2.6 ps
   * - Hold (sign-off)
     - +5.8 ps
     - +5.4 ps
   * - Core insertion at SS, from the pin (routed)
     - 307.1 ps
     - 276.4 ps
   * - Core skew at SS, FF (routed)
     - 90.5 ps, 88.0 ps
     - 66.1 ps, 60.7 ps
   * - Pins over the slew limit (sign-off)
     - 11
     - 0
   * - Clock slew at TT (sign-off)
     - within 60 ps
     - 60.17 ps at one pin
   * - Worst IR drop, own check
     - 2.21% (VSS, SS)
     - 2.37% (VSS, SS)
   * - Worst IR drop, sign-off
     - 1.64%
     - 1.77%
   * - Workload power (sign-off)
     - 52.075 mW
     - 52.134 mW
   * - Tree buffers, hold cells
     - 416, 5,771
     - 424, 5,448
   * - SLVT share
     - 3.47%
     - 3.86%
   * - Walker loop at SS
     - +163.7 ps
     - +189.2 ps
   * - Synthesized cells (sign-off)
     - 68,414
     - 68,841

What is next
------------

* Clock slew at TT. One flop clock pin reads 60.17 ps. A TT clock slew
  check in the patch, with a margin, and a larger register gate where it
  fails would catch it before sign-off.
* Better tests for mutant survivors 90 (a write buffer's post select) and
  101 (the dequeue's parity-error hit term).
* The views check on the ring_clk to ring_in_ready arc (3.1 ps against
  3.0 ps).
* The skew stage measures its spread on late arrivals with the derate taken
  back as a whole, which is close to the own clock report's measure but not
  the same (78.5 ps against 74.1 ps on run 25's routed block). The report
  is the one that binds.
