Run 07: first clock tree, macros hung on the core tree
======================================================

Run 07 is the first run of the clock-tree stage (``make cts``) on run 06's
placement, with the same RTL. The stage takes the 16 macro clock pins (one per
link bank, two per regfile) off ``core_clk``, builds the core, ring and TAP
trees, and then joins each macro pin to a nearby net of the core tree whose
SS arrival should put it about 25 ps ahead of the core flops. It reads the
functional constraints again with the tree built, repairs setup and then hold
(10 ps margin) at SS and FF, and holds the walker loop's nets untouched during
hold repair. The stage took 498 s on 8 threads.

From the log::

   [INFO CTS-0018]     Created 1322 clock buffers.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 7.
   cts: core flop mean arrival 370.3 ps at SS, 1322 tree nets
   cts: pass 3 g_bank[0].u_ram.u_macro/clk          on clknet_7_21__leaf_core_clk    443.5 ps, -73.1 ps before the flops
   cts: pass 3 g_bitmap[0].u_ram.u_macro/rclk       on clknet_3_0_0_core_clk         312.1 ps,  58.3 ps before the flops
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1172 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cts: 1172 hold buffers added, 0 on the walker loop

and from ``make clock-report``::

   clock core_clk ss: 10042 sinks (16 macro pins), insertion 443.7 ps (u_accounting.diff_q[216]_reg/CLK), skew 148.5 ps (earliest g_bitmap[0].u_ram.u_macro/rclk)
   FAIL: core_clk ss insertion 443.7 ps over the 350 ps limit
   FAIL: core_clk ss skew 148.5 ps over the 80 ps limit
   FAIL: core_clk ff skew 102.4 ps over the 80 ps limit
   clock report: FAIL, 3 failures

Figures
-------

Clock figures are the mean of the early and late arrival at each sink, so
the OCV derate is taken out. Timing is with propagated clocks and placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core insertion delay (ps, limit 350)
     - 443.7
     - 282.4
   * - core skew over every sink (ps, limit 80)
     - 148.5
     - 102.4
   * - macros ahead of the flops' mean (ps)
     - -45.6 to 78.2
     - -47.5 to 46.6
   * - ring_clk insertion, skew (ps)
     - 94.6, 7.7
     - 54.8, 6.6
   * - tap_tck insertion, skew (ps)
     - 71.9, 3.1
     - 41.2, 1.8
   * - setup WNS, TNS before repair (ps)
     - -115.2, -36,844.6
     - +284.5, 0
   * - setup WNS, TNS after repair (ps)
     - -83.4, -3,164.7
     - +292.1, 0
   * - hold WNS before repair (ps)
     - -51.0
     - -69.1
   * - hold WNS after repair (ps)
     - -23.9
     - -37.8
   * - walker loop slack after hold repair (ps)
     - +2.3 setup
     - +225.0 hold

The design area is 25,847 um2 (58% utilization), with 1,348 clock buffers
and 1,172 hold buffers. None of the hold buffers lies on the walker loop.

Diagnosis
---------

The misses come from the way the macros were joined to the tree. A macro
clock pin is 25 fF, about four leaf flops' worth, so the first choice of net
clocked most macros 10 to 30 ps late. The stage then chose again with the
measured lateness, but each choice also moves the other macros on the same
branch, and after three passes the macros were spread from 58 ps early to
73 ps late. ``g_bank[0]`` ended on a leaf net, which it made 73 ps late
together with that leaf's flops. Those flops set the insertion delay
(443.7 ps) and the skew, and ``g_bank[0]`` launches the worst setup path
(into ``g_desc[3]``, -83.4 ps). The macros that were late also left hold
at their inputs short, and 1,172 hold buffers did not close it within the
margin.

Even without the macros, the flops' mean arrival of 370 ps at SS is above the
planned 300 ps, so the tree itself needs fewer levels or stronger buffers
before the 350 ps insertion limit can hold at SS.

Next
----

* Give each macro clock pin a buffer of its own, fed from a trunk net chosen
  for its arrival, so that no macro loads a flop leaf and a choice does not
  move the other macros.
* Bring the core tree's insertion down (larger sink clusters, a stronger root
  and trunk) and check it with ``make clock-report``.

Not checked
-----------

* Timing here rests on placement parasitics. Nothing is routed or extracted.
* The stage ran no ``repair_design`` after the tree, so slew, capacitance and
  fanout after the hold buffers were not reviewed.
* The SLVT share after repair was not measured.
* The macros have a typical view alone, so every figure that passes through
  one is an estimate.
