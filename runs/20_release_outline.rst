Run 20: the gated RTL on release 1.1's outline (in progress)
============================================================

Run 20 is meant to be the run of release 1.2. It builds the gated RTL from an
empty ``build/`` with the floorplan that holds the die within the
specification's area (commit ``ee4cdfa``), since run 19's die came out at
46,771 um2 against the limit of 46,640 um2. ``make gds`` began at 13:11 in a
checkout of ``ee4cdfa`` with 8 threads, and at this record it is in global
routing. The commits after ``ee4cdfa`` up to ``6e6d9e7`` change no input of a
flow stage; ``0ba9a62`` changes comments in the scan mode constraints,
which are inputs of placement and every later stage, so a run from the
head redoes placement.

Stages so far
-------------

.. code-block:: text

   floorplan: cells 8948.1 um2, macros 15233.3 um2, core 174.10 x 262.44 um, utilization 0.529, die 176.256 x 264.600 um (46637.3 um2, at most 46640)
   cts: 497 register gate clones for 163 register gates
   cts: tree as built          core flops 245.3 to 372.8 ps, mean 288.5 ps, spread 127.5 ps
   cts: leaf pass 1, 446 moved core flops 236.9 to 339.7 ps, mean 291.5 ps, spread 102.9 ps
   cts: leaf pass 2, 398 moved core flops 249.4 to 343.1 ps, mean 293.8 ps, spread 93.7 ps
   cts: leaf pass 3, 317 moved core flops 232.4 to 347.5 ps, mean 294.6 ps, spread 115.0 ps
   cts: leaf pass 4, 257 moved core flops 238.6 to 345.7 ps, mean 294.0 ps, spread 107.1 ps
   cts: leaf pass 5, 218 moved core flops 238.3 to 349.8 ps, mean 294.5 ps, spread 111.5 ps
   cts: leaf pass 6, 237 moved core flops 268.4 to 345.4 ps, mean 293.8 ps, spread 77.0 ps
   cts: after gates            core flops 268.2 to 345.4 ps, mean 294.2 ps, spread 77.2 ps
   cts: after setup  ss setup WNS    -1.8 ps, TNS      -3.1 ps, hold WNS  -39.3 ps
   cts: 3606 hold buffers added, 0 on the walker loop
   cts: after hold   ss setup WNS    -1.8 ps, TNS      -3.0 ps, hold WNS  -14.0 ps
   cts: after hold   ff setup WNS   276.4 ps, TNS       0.0 ps, hold WNS  -40.8 ps

Stage times in seconds: synth 204, floorplan 38, pdn 137, tap 124, scan 23,
place 1,112, cts 5,960. Placement ended with setup at +0.5 ps after its
repair, against -57.1 ps in run 19. The tree stage took twice run 19's time,
most of it in hold repair.

The clock report on the tree database (``scripts/clock_report.tcl`` with
placement estimates, run by hand in the run's checkout):

.. code-block:: text

   clock core_clk ss: 10630 sinks (16 macro pins), insertion 309.9 ps (u_link_array.g_wbuf[2].g_entry[3].row_q[4]_reg/CLK), skew 66.7 ps (earliest u_cmd.u_flags.flags[1119]_reg/CLK)
   clock core_clk ff: 10630 sinks (16 macro pins), insertion 217.1 ps (u_link_array.g_wbuf[2].g_entry[3].row_q[4]_reg/CLK), skew 56.6 ps (earliest u_cmd.u_flags.flags[1119]_reg/CLK)
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF

Run 19's tree gave 45.1 ps of skew at SS by the same report, and 56.4 ps
once routed. If run 20 gains as much in routing, it ends near 78 ps, within
the 80 ps limit and over the 70 ps aim.

Why the tree is worse
---------------------

A short session of ours (not committed) listed each leaf net of the tree
database with its flops' mean arrival against the mean of the flops on
buffers alone, which is what the leaf balance aims at:

.. code-block:: text

   run 20: free flop mean 273.8 ps; 318 gate leaves and 3 buffer leaves over +20 ps, none under -20 ps
   run 20: latest  +59.5 ps  gate_clone_clk_102  ICGx3, 11 sinks at (121, 223) um, gate input at 294.0 ps
   run 20: earliest -12.8 ps clknet_leaf_107_core_clk_regs  BUFx12f, 20 sinks at (163, 95) um, input at 236.4 ps
   run 19: free flop mean 302.5 ps; latest +29.5 ps gate_clone_clk_95, earliest -16.5 ps

On this placement the tree builder reached the flops on buffers about 29 ps
sooner than in run 19, while the gates' clock inputs arrive where they did
(286 to 295 ps). The balance moves a late gate only to a net within 45 um
whose arrival brings it nearer the free flops' mean, and for the write
buffer's gates (x 115 to 132 um, y 170 to 260 um) no such net lies near. So
the gated flops stay 40 to 60 ps late, and the six passes swing between 77
and 115 ps of spread. The balance's target is the cause: it should be a mean
that the gates can reach, so that early buffer leaves are delayed towards it
as well as late gates moved up, and the pass with the least spread should be
kept. That change needs a new tree stage, and it is not in run 20.

The change was made on branch ``tree-balance-target`` (commit ``586ba05``)
and, once judged by the trial below, taken onto the main line as commit
``fdde66c``. It changes the tree stage's key, so every stage of run 20 from
the tree on is built again. It balances every leaf to the mean of all
core flops, records each pass's moves, undoes the passes after the one with
the least spread, and allows eight passes. A trial of that tree stage on run
20's placement (6 threads, in a folder of its own, beside run 20's global
route) gave:

.. code-block:: text

   cts: tree as built          core flops 245.3 to 372.8 ps, mean 288.5 ps, spread 127.5 ps
   cts: leaf pass 1, 432 moved core flops 253.3 to 347.5 ps, mean 300.7 ps, spread 94.1 ps
   cts: leaf pass 2, 207 moved core flops 266.5 to 332.5 ps, mean 306.4 ps, spread 66.0 ps
   cts: leaf pass 3, 143 moved core flops 279.7 to 333.4 ps, mean 308.7 ps, spread 53.7 ps
   cts: leaf pass 4, 140 moved core flops 276.1 to 337.5 ps, mean 310.8 ps, spread 61.4 ps
   cts: leaf pass 5, 120 moved core flops 289.0 to 339.6 ps, mean 312.2 ps, spread 50.6 ps
   cts: leaf pass 6, 119 moved core flops 287.7 to 344.6 ps, mean 313.4 ps, spread 56.9 ps
   cts: leaf pass 7, 75 moved  core flops 291.3 to 340.0 ps, mean 314.6 ps, spread 48.7 ps
   cts: leaf pass 8, 89 moved  core flops 291.3 to 340.4 ps, mean 315.4 ps, spread 49.1 ps
   cts: leaf balance kept pass 7 of 8, 89 moves undone, spread 48.7 ps
   cts: after gates            core flops 287.9 to 340.0 ps, mean 316.1 ps, spread 52.1 ps

So the spread falls from run 20's 77.2 ps to 52.1 ps, for about 22 ps more
mean insertion (316.1 against 294.2 ps), since the early leaves now wait for
the gates. The port register step after the balance took the spread from
48.7 to 52.1 ps. The trial's stage then ran its repairs (5,960 s in all, as
run 20's) and the clock report read its database with placement estimates:

.. code-block:: text

   cts: 3020 hold buffers added, 0 on the walker loop
   cts: after hold   ss setup WNS    -0.1 ps, TNS      -0.1 ps, hold WNS  -18.3 ps
   cts: after hold   ff setup WNS   266.8 ps, TNS       0.0 ps, hold WNS  -53.1 ps
   clock core_clk ss: 10630 sinks (16 macro pins), insertion 304.8 ps (u_link_array.g_wbuf[0].g_entry[18].data_q[13]_reg/CLK), skew 41.2 ps (earliest u_freelist.pf_cell_q[50]_reg/CLK)
   clock core_clk ss: macros 1.4 to 17.6 ps before the flops' mean of 284.9 ps
   clock core_clk ff: 10630 sinks (16 macro pins), insertion 219.6 ps (u_link_array.scrub_code_q[106]_reg/CLK), skew 46.8 ps (earliest u_freelist.pf_cell_q[50]_reg/CLK)
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF

.. list-table::
   :header-rows: 1

   * - Tree stage, placement estimates, SS
     - Run 19
     - Run 20
     - Trial on run 20's placement
   * - Insertion, skew over every sink (clock report)
     - 306.8, 45.1 ps
     - 309.9, 66.7 ps
     - 304.8, 41.2 ps
   * - Setup after the tree's repairs
     - -7.9 ps
     - -1.8 ps
     - -0.1 ps
   * - Hold after the tree's repairs, SS / FF
     - -13.2 / -31.6 ps
     - -14.0 / -40.8 ps
     - -18.3 / -53.1 ps
   * - Hold cells at the tree stage
     - 3,531
     - 3,606
     - 3,020

The trial's tree meets the 70 ps aim by a wide margin on estimates, where
run 20's is 3 ps short of it, and its insertion is the lowest of the three.
Global routing repairs the remaining hold misses in each run. Run 20's own tree stage
did not have the change; with it on the main line the run is built again
from placement (whose constraint comments changed) in the same ``build/``.

Global route
------------

.. code-block:: text

   grt: first route    ss setup WNS   -35.1 ps, TNS   -3422.9 ps, hold WNS  -14.1 ps
   [INFO RSZ-0032] Inserted 2439 hold buffers.
   grt: after timing   ss setup WNS    32.0 ps, TNS       0.0 ps, hold WNS   23.9 ps
   grt: after timing   ff setup WNS   303.4 ps, TNS       0.0 ps, hold WNS   11.4 ps
   [INFO RSZ-0032] Inserted 27 hold buffers.
   grt: second pass    ss setup WNS   -70.9 ps, TNS   -5068.6 ps, hold WNS   23.9 ps
   grt: second pass    ff setup WNS   303.4 ps, TNS       0.0 ps, hold WNS   15.0 ps

The second pass's setup repair reached +45.1 ps, and yet the stage ended at
-70.9 ps at SS, where run 19's ended at +31.4 ps. The worst path runs from
``u_link_array.rd_row_q[10]_reg`` through ``hold29333``, an HB4xp67 hold
cell of 137.9 ps on the flop's output, into a descriptor regfile's write
data (``g_desc[2].u_ram.u_macro/wdata_in[45]``). That flop's output also
feeds a scan input, which the hold repair serves, so a hold cell on the
shared net costs the setup path its whole delay. A short session of ours on
the global route database (placement estimates, not committed) shows the
cell's output driving two loads, ``u_link_array.rd_row_q[5]_reg/SI`` and
the inverter ``_067526_`` at the head of the setup path: the SI input then
holds with +66.9 ps, far over the 15 ps margin, while five write-data pins
of the regfiles miss setup by up to 62.3 ps. So the hold repair buffered the
whole load group of the flop's output, the logic load with it, instead of
the scan input alone. Which of the two hold passes did it, and why the
repair's own setup check let it, was not found before the end of this
working session.

Detailed routing started on that database at about 17:19 and was stopped
by hand a minute later: the working rules start detailed routing only with timing nearly
met. The fix to try is in the global route stage: after the second hold
pass, any hold cell whose output drives a load on a failing setup path
gives that load back to its input net, and setup and hold are repaired
once more before the final report.

Not yet run
-----------

Detailed route (stopped, above) and every later stage, ``make signoff``, the release bars
and the views.

Run 21 (runs/21_release_build.rst) took up this build folder with the
tree balance change and the fix at global route, and routed it.
