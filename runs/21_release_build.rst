Run 21: the gated RTL on release 1.1's outline, with the balanced tree (in progress)
==================================================================================

Run 21 is meant to be the run of release 1.2. It takes up run 20's build
folder (``/var/cache/hollyford_bls/run20``, which ``build/`` links to) with
the two fixes that run 20 called for: the tree stage's leaf balance aims at
the mean of all core flops (commit ``fdde66c``), and global route gives a
load on a failing setup path behind a hold cell back to that cell's input
net (commit ``32930de``). Every call ran on 8 threads.

How it was built
----------------

The stages are keyed on their inputs' content, so each call reused what the
earlier calls had built with the same inputs:

.. list-table::
   :header-rows: 1

   * - Stages
     - Call and commit
     - Seconds
   * - synth, floorplan, pdn, tap, scan
     - run 20's ``make gds`` from an empty ``build/`` at ``ee4cdfa``; these
       stages' inputs are the same at ``32930de``
     - 204, 38, 137, 124, 23
   * - place
     - ``make place`` at ``36700a4`` (the scan mode constraints' comments
       changed the key)
     - 1,189
   * - cts
     - ``make cts`` at ``36700a4``
     - 4,097
   * - grt
     - ``make grt`` at ``32930de``
     - 4,854
   * - route, patch, eco, final, gds
     - ``make gds`` at ``32930de``, from 21:44 to 23:26
     - 3,669, 1,841, 290, 270, 24
   * - sign-off
     - ``make signoff`` at ``4839e32`` (records only since ``32930de``),
       started at 23:35
     - see below

So the run is not one call from an empty ``build/``; it is said so in the
release record as well.

Placement
---------

.. code-block:: text

   floorplan: cells 8948.1 um2, macros 15233.3 um2, core 174.10 x 262.44 um, utilization 0.529, die 176.256 x 264.600 um (46637.3 um2, at most 46640)

Placement ended with setup at +0.5 ps after its repair, the same as run 20's
first placement.

Tree
----

The tree stage is the same, line for line, as the trial of the balance
change on run 20's placement (runs/20_release_outline.rst, section "Why the
tree is worse"), which ran at 6 threads:

.. code-block:: text

   cts: tree as built          core flops 245.3 to 372.8 ps, mean 288.5 ps, spread 127.5 ps
   cts: leaf pass 7, 75 moved  core flops 291.3 to 340.0 ps, mean 314.6 ps, spread 48.7 ps
   cts: leaf balance kept pass 7 of 8, 89 moves undone, spread 48.7 ps
   cts: after gates            core flops 287.9 to 340.0 ps, mean 316.1 ps, spread 52.1 ps
   cts: after setup  ss setup WNS    -0.0 ps, TNS      -0.0 ps, hold WNS  -45.7 ps
   cts: 3020 hold buffers added, 0 on the walker loop
   cts: after hold   ss setup WNS    -0.1 ps, TNS      -0.1 ps, hold WNS  -18.3 ps
   cts: after hold   ff setup WNS   266.8 ps, TNS       0.0 ps, hold WNS  -53.1 ps

The clock report on the tree database (``scripts/clock_report.tcl`` with
placement estimates, run by hand):

.. code-block:: text

   clock core_clk ss: 10630 sinks (16 macro pins), insertion 304.8 ps (u_link_array.g_wbuf[0].g_entry[18].data_q[13]_reg/CLK), skew 41.2 ps (earliest u_freelist.pf_cell_q[50]_reg/CLK)
   clock core_clk ss: macros 1.4 to 17.6 ps before the flops' mean of 284.9 ps
   clock core_clk ff: 10630 sinks (16 macro pins), insertion 219.6 ps (u_link_array.scrub_code_q[106]_reg/CLK), skew 46.8 ps (earliest u_freelist.pf_cell_q[50]_reg/CLK)
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF

Against the issue's aims at the tree (330 ps and 70 ps at SS), insertion
and skew are met on estimates. Hold cells at the tree stage are 3,020,
against run 18's 1,594 and run 20's 3,606.

The hold cells' loads
---------------------

Run 20's global route ended at -70.9 ps of setup because a hold cell drove a
scan input and the head of a setup path together. Three forms of a fix were
tried on run 20's global route database (sessions of ours in
``/var/cache/hollyford_bls/probe/grtfix``, not committed):

1. The load on the failing path is moved by odb from the hold cell's output
   to its input net. Setup at SS went from -77.8 to +21.1 ps and hold stayed
   at +21.8 ps (SS) and +7.9 ps (FF). The hold repair that was to follow
   stopped with EST-0104 (inconsistent parasitics state).
2. The hold cell is taken out with ``remove_buffers`` and put back in front
   of its other loads with ``insert_buffer``. ``insert_buffer`` crashed in
   the legalizer (signal 8 in ``dpl::Opendp::pointOffMacro``).
3. The cell is taken out alone and hold repair runs again: it put the load
   back behind a new hold cell (175 inserted) and setup fell to -80.5 ps.

So the first form is in the stage, with no repair after it in that session;
the routed patch and ECO stages repair hold in sessions of their own. On the
trial database it moved one load, ``_067526_/A`` from ``hold29333`` to
``_009733_``, and a second round found no hold cell on a failing path.

Global route
------------

.. code-block:: text

   grt: first route    ss setup WNS   -33.3 ps, TNS   -2628.4 ps, hold WNS   -2.6 ps
   grt: first route    ff setup WNS   301.7 ps, TNS       0.0 ps, hold WNS  -30.7 ps
   [INFO RSZ-0032] Inserted 2275 hold buffers.
   grt: after timing   ss setup WNS   -13.2 ps, TNS     -38.9 ps, hold WNS   18.6 ps
   grt: after timing   ff setup WNS   300.3 ps, TNS       0.0 ps, hold WNS    7.5 ps
   [INFO RSZ-0032] Inserted 19 hold buffers.
   grt: second pass    ss setup WNS    22.0 ps, TNS       0.0 ps, hold WNS   18.6 ps
   grt: second pass    ff setup WNS   300.3 ps, TNS       0.0 ps, hold WNS   15.0 ps
   grt: no hold cell on a failing setup path
   Design area 26851 um^2 59% utilization.

Overflow is 0 on every layer. The worst core path at SS runs from
``g_bank[0].u_ram.u_macro`` into ``g_desc[2].u_ram.u_macro`` with +22.0 ps,
and no hold cell stood on a failing setup path, so the new step moved
nothing in this run. The stage ended with timing met at both corners on
global-route parasitics, and detailed routing started at once
(``make gds``).

Detailed route and patch
------------------------

Detailed routing took 3,669 s and ended with 0 violations. The patch
stage's first reading on the routed database's extraction:

.. code-block:: text

   patch: routed   ss setup WNS    -3.7 ps, TNS      -9.9 ps, hold WNS  -10.4 ps
   patch: routed   ff setup WNS   301.6 ps, TNS       0.0 ps, hold WNS  -10.5 ps
   patch: routed 41 pins over the slew, load or fanout limit
   patch: 41 pins over a limit, 110 SS setup endpoints under 3 ps, 2 FF hold endpoints under 5 ps, test controls free
   patch: 0 FF hold endpoints left by repair, 0 delay cells inserted
   patch: 261 cells changed, listed in changes.csv; 55 nets to reroute

So setup lost 25.7 ps from global route to extraction. The patch repaired
261 cells, rerouted 55 nets with 0 violations, and ended at:

.. code-block:: text

   patch: patched  ss setup WNS    -0.1 ps, TNS      -0.1 ps, hold WNS   11.3 ps
   patch: patched  ff setup WNS   317.8 ps, TNS       0.0 ps, hold WNS    6.1 ps
   patch: patched 0 pins over the slew, load or fanout limit

ECO and final database
----------------------

.. code-block:: text

   eco: setup pass 1, 1 endpoints under 3.0 ps, 0 cells faster
   eco: 0 swaps in all, listed in swaps.csv
   final: ss setup WNS    -0.1 ps, TNS      -0.1 ps, hold WNS   11.3 ps
   final: ff setup WNS   317.8 ps, TNS       0.0 ps, hold WNS    6.1 ps
   Design area 26853 um^2 59% utilization.

The one endpoint short of zero is a descriptor regfile's write data, from a
link bank's read output (the final stage's report, SS, extracted):

.. code-block:: text

   Startpoint: g_bank[1].u_ram.u_macro (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_desc[2].u_ram.u_macro (rising edge-triggered flip-flop clocked by core_clk)
                         296.6  296.6   clock network delay (propagated)
        5.5    9.2  239.8  536.4 v g_bank[1].u_ram.u_macro/rd_out[5] (fakeram7_2048x39)
       28.5   25.4   29.7 1336.3 v rebuffer23107/Y (BUFx24_ASAP7_75t_SL)
              31.6   11.1 1347.4 v g_desc[2].u_ram.u_macro/wdata_in[45] (fakeregfile_128x64)
                         241.2 1417.2   clock network delay (propagated)
                          15.0 1397.2   clock reconvergence pessimism
                         -50.0 1347.2   library setup time
                                 -0.1   slack (VIOLATED)

Every one of the path's 22 gates is already SLVT, so the ECO's threshold
swaps had nothing to offer. The capture pin ``wclk`` of ``g_desc[2]`` is
clocked 55.4 ps before the launching bank's ``clk`` (40.4 ps after the
common path's pessimism is given back): the tree puts the macro pins before
the flops' mean, and this pair lies at the two ends of that spread. The
path met +22.0 ps at global route.

Sign-off
--------

``make signoff`` began at 23:35. Its first own step, the clock report on the
final database with its extraction:

.. code-block:: text

   clock core_clk ss: 10630 sinks (16 macro pins), insertion 309.6 ps (u_link_array.g_wbuf[0].g_entry[18].data_q[10]_reg/CLK), skew 54.9 ps (earliest u_freelist.pf_cell_q[50]_reg/CLK)
   clock core_clk ss: macros 2.9 to 22.1 ps before the flops' mean of 281.1 ps
   clock core_clk ff: 10630 sinks (16 macro pins), insertion 231.8 ps (u_link_array.g_wbuf[0].g_entry[18].data_q[10]_reg/CLK), skew 62.9 ps (earliest u_freelist.pf_cell_q[50]_reg/CLK)
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF
   vt: 89390 cells, LVT 72474, RVT 13354, SLVT 3562, SLVT share 3.98% (limit 28%)
   check: die area 46637.3 um2 (at most 46640)
   check: floorplan PASS
   SCAN SHIFT PASS: 16 chains, 2684 shift cycles

Skew at SS is 54.9 ps routed, within the 70 ps aim (run 19: 56.4 ps), and
insertion 309.6 ps within the 330 ps aim. The sign-off command's timing
report for the functional mode at SS (``build/signoff/full/timing/func/SS/setup.rpt``,
read while the command ran) puts the bank-to-regfile path above at
+0.2 ps, its worst setup slack: the command's extraction reads 0.3 ps
better than the flow's. That margin is thin, and it is the first thing to
widen if any later change touches timing.

``make signoff`` ended at 01:17 (6,131 s) with 8 steps passed and 1 failed:

.. code-block:: text

   SIGNOFF PASS hollyford_bls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=52.615 period_ns=1.176 setup_slack_ns=0.000155 hold_slack_ns=0.006213 ...
   mbist_netlist: PASS, 11 runs
   reset_xcheck: PASS
   ir: ss VDD worst drop 7.3 mV, 1.16% of 0.63 V, limit 3.0%: ok
   ir: ss VSS worst drop 12.2 mV, 1.94% of 0.63 V, limit 3.0%: ok
   ir: ff VDD worst drop 9.3 mV, 1.21% of 0.77 V, limit 3.0%: ok
   ir: ff VSS worst drop 15.2 mV, 1.97% of 0.77 V, limit 3.0%: ok
   liberty_check: tap       tap_tdo           output tap_tck  fall rise    207.8    211.1    221.6   -3.3    203.4 FAIL
   liberty_check: func ss, 82 pairs, 1 failed at 3.0 ps, 0 through a typical-only macro
   views: liberty_check_func_ss failed, see build/views/logs/liberty_check_func_ss.log
   8 passed, 1 failed

The sign-off command passes, with 52.615 mW on the workload (target at most
60 mW), setup +0.155 ps and hold +6.2 ps. ``runs/signoff.csv`` holds its
figures. The workload remains the heaviest of the three stated loads. The
VDD drop at SS fell from run 19's 2.02% to 1.16%, and VSS is now the larger
one. The views step fails: the functional SS model's arc from ``tap_tck``'s
falling edge to ``tap_tdo`` reads 3.3 ps off the flat timing, over the
check's 3.0 ps tolerance. Every other pair is within it. Its cause is not
yet read. Until it is mended, or explained and the record says so, the
views step of this run is a miss.

Further own steps
-----------------

``make walker-loop``, ``make cell-census`` and ``make picture-final`` ran
on the final database after ``make signoff``:

.. code-block:: text

   loop: worst walker loop to the bank address, g_bank[1].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_macro/addr_in[8], slack 166.0 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: worst walker loop to the bank gate enable, g_bank[0].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_clock_gate.u_icg/ENA, slack 208.1 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS
   census: class           LVT      RVT     SLVT    total
   census: flop          10675        0      155    10830
   census: gate              0        0      676      676
   census: clock             1        0      617      618
   census: hold              0     5314        3     5317
   census: logic         53637     8040     2111    63788
   census: behind clock gates, 6044 flops and 16 macro clock pins
   census: hold cell loads, flop D 53, flop SI 3980, hold cell 947, logic 457, macro pin 9

Hold cells are 5,317 (run 19: 5,920; run 18: 2,188), 3,980 of them driving
scan inputs. The layout picture is ``21_final.jpg`` (``21_final_small.jpg``
at 800 pixels), converted from ``build/flow/10_final.png``.

Not yet run on this database: ``signoff run --release``, ``make
power-groups`` and ``make power-light``.
