Run 16: walker loop margin in the flow's repairs
================================================

Run 16 is a single ``make signoff`` at commit ``5004b76``, in a fresh
checkout whose ``build/`` was an empty folder, on 8 threads, on the frozen
RTL (commit ``fd7a02a``), beside run 15. It ran from 23:43 to 02:49 (3 h 6 min).

The one change against run 15 is ``flow/walker_margin.tcl``: every stage
that repairs timing (placement, tree, global route, patch, ECO) reads it
after the constraints, and it requires the paths from a link bank's read
output to a link bank's address to end 125 ps before the capturing clock
edge (a ``set_max_delay`` of 1,051 ps that keeps the clock arrivals,
uncertainty, the pessimism given back on the common clock path and the
macro's setup time). It makes the flow's constraint on those paths tighter
and relaxes nothing. Sign-off and the own checks read the constraints
without it. The reason is design review row R8, which asks the loop to keep
10% of the period (117.6 ps); runs 14 and 15 kept 94.0 ps.

.. image:: 16_routed.jpg
   :width: 45%

Result
------

.. code-block:: text

   SIGNOFF PASS hollyford_bls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=7.2545e+05 power_mw=84.733 period_ns=1.176 setup_slack_ns=0.028561 hold_slack_ns=0.006207 ...
   clock core_clk ss: 10623 sinks (16 macro pins), insertion 309.4 ps (u_link_array.wb_data_q[22]_reg/CLK), skew 80.4 ps (earliest u_link_array.scrub_code_q[131]_reg/CLK)
   FAIL: core_clk ss skew 80.4 ps over the 80 ps limit
   clock core_clk ff: 10623 sinks (16 macro pins), insertion 232.6 ps (u_link_array.wb_data_q[22]_reg/CLK), skew 78.8 ps (earliest u_link_array.scrub_code_q[131]_reg/CLK)
   clock report: FAIL, 1 failures
   8 passed, 1 failed

The other own steps passed: SLVT share 3.15%, floorplan (utilization
0.580), scan shift of all 16 chains, four-state reset, MBIST on the netlist
(11 runs), IR drop (1.68% on VSS at SS and 1.66% at FF, at 1.25 times the
workload) and the 16 views with every Liberty pair within 3 ps.

So the sign-off passes, with more setup slack than run 15 (+28.6 against
+14.5 ps) and 1.3 ps less hold slack (+6.2 against +7.5 ps at FF), but the
own clock report fails: the core clock's skew over every sink is 80.4 ps at
SS against the 80 ps allowed. Run 16 is therefore not the record; run 15
stays it. The figures that ``--record`` wrote into this checkout's
``runs/signoff.csv`` were not committed.

Walker loop
-----------

``make walker-loop`` on run 16's final database with sign-off's SS
parasitics (lines of its report):

.. code-block:: text

                59.2    6.4  287.5 ^ g_bank[2].u_ram.u_macro/clk (fakeram7_2048x39)
                60.2    7.2 1411.3 ^ g_bank[0].u_ram.u_macro/clk (fakeram7_2048x39)
                       11.2 1387.5   clock reconvergence pessimism
                             160.7   slack (MET)
   loop: worst walker loop g_bank[2].u_ram.u_macro/rd_out[0] to g_bank[0].u_ram.u_macro/addr_in[9], slack 160.7 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS

The margin works: with the loop required 125 ps early, repair at placement
left it at 0.5 ps under the tighter requirement (125.5 ps true, against
89.5 ps in run 15), the tree stage at 2.5 ps (127.5 true, against 81.1), and
routing gave it more. Before it was put in the flow, the same repair on
run 15's tree took the loop from 81.8 to 126.6 ps with 21 resized cells,
2 buffers added and 6 removed.

Stage times and timing by stage
-------------------------------

.. code-block:: text

   synth 90 s, floorplan 15, pdn 53, tap 54, scan 15, place 476, cts 938,
   grt 2,307, route 2,453, patch 1,205, eco 181, final 135, gds 11
   signoff run: 2,458 s for its last group, 8 jobs, beside the own checks

   cts: after hold   ss setup WNS     0.3 ps, TNS       0.0 ps, hold WNS  -35.1 ps
   cts: after hold   ff setup WNS   268.0 ps, TNS       0.0 ps, hold WNS  -65.0 ps
   grt: second pass    ss setup WNS    27.0 ps, TNS       0.0 ps, hold WNS   19.7 ps
   grt: second pass    ff setup WNS   304.5 ps, TNS       0.0 ps, hold WNS    6.7 ps
   [INFO DRT-0199]   Number of violations = 0.
   patch: routed   ss setup WNS    28.1 ps, TNS       0.0 ps, hold WNS   16.4 ps
   patch: routed   ff setup WNS   303.9 ps, TNS       0.0 ps, hold WNS    2.4 ps
   patch: 56 cells changed, listed in changes.csv; 45 nets to reroute
   patch: route round 1 ended with 0 violations on 0 nets, 0 DRC markers
   patch: patched  ss setup WNS    28.1 ps, TNS       0.0 ps, hold WNS   25.2 ps
   patch: patched  ff setup WNS   303.9 ps, TNS       0.0 ps, hold WNS    6.0 ps
   patch: patched 0 pins over the slew, load or fanout limit
   eco: 0 swaps in all, listed in swaps.csv

These are flow timing with the walker margin in force, so the SS figures
are the worst of the ordinary paths and of the loop under its tighter
requirement.

The skew miss, and its cause
----------------------------

The tree stage's leaf balance left two whole leaves far from the core mean
on the placement estimate (run 16's ``7_cts.odb``, 310.3 ps mean):

.. code-block:: text

   clknet_leaf_67_core_clk: mean 352.8, error 42.5, upstream clkbuf_6_36__f_core_clk/Y at 246.2, own 106.6
      leaf input A at 318.9, driver 122 um away, slew at the leaf buffer's input 233.7 ps
   clknet_leaf_215_core_clk: mean 264.5, error -45.8, upstream clkbuf_6_53__f_core_clk/Y at 237.0, own 27.5

(from a diagnostic session that repeats the stage's own search for these two
leaves). The balance moves a leaf buffer to another tree net when the net's
arrival plus the leaf's own delay lies nearer the mean. It measured the
leaf's own delay from the driver of its present net, so for leaf 67 the
72.7 ps of wire to a buffer 122 um away counted against every candidate,
though a move leaves that wire behind: two nets 33 and 40 um away arrive at
about 280 ps, which with the buffer's own 34 ps would have put the leaf near
the mean. For leaf 215 every
net within reach arrives as early or earlier, and the balance had no way to
delay a leaf. Run 15's placement happened to give no such pair (spread
75.3 ps after the balance, 68.8 ps routed); run 16's left 90.7 ps, 80.4 ps
routed.

Commit ``2e5306c`` fixes the balance at that cause: the own delay counts
from the leaf buffer's input, and a leaf that stays early with no later net
within reach gets a buffer (BUFx4, SLVT) in front of its own, at most two.
On run 16's placement (4 threads, a trial of the tree stage alone) the core
spread after the balance fell from 90.7 to 53.2 ps:

.. code-block:: text

   cts: tree as built          core flops 264.9 to 372.9 ps, mean 298.4 ps, spread 108.0 ps
   cts: leaf pass 1, 187 moved core flops 265.4 to 334.3 ps, mean 303.5 ps, spread 68.9 ps
   cts: leaf pass 4, 57 moved  core flops 287.8 to 340.8 ps, mean 309.9 ps, spread 53.0 ps
   cts: after port registers   core flops 287.6 to 340.8 ps, mean 309.9 ps, spread 53.2 ps

The same trial's tree ended its stage with the hold repair at -12.0 ps (SS)
and -31.0 ps (FF) before global route, against -35.1 and -65.0 in run 16,
with 1,594 hold buffers against 1,668. ``make clock-report`` on the two
trees (placement estimate, every sink):

.. code-block:: text

   run 16:       clock core_clk ss: 10623 sinks (16 macro pins), insertion 318.1 ps, skew 79.9 ps (earliest u_link_array.chk_code_q[131]_reg/CLK)
   trial of 2e5306c: clock core_clk ss: 10623 sinks (16 macro pins), insertion 307.3 ps, skew 58.6 ps (earliest g_bank[1].u_ram.u_macro/clk)

Run 17 takes both changes through ``make signoff``.
