Run 02: first placement of the full RTL
=======================================

The units landed while the flow was being built, so this record holds two
runs on two snapshots of the RTL. Both went from synthesis through detailed
placement with ``make place``.

Run 02a (61,841 cells) used a stand-in SDC kept in the build folder, since the
func SDC did not yet match the netlist. Run 02b (65,858 cells) used the func
SDC (``constraints/modes/func.sdc``), which read without a single unmatched
object. The outline followed the synthesized area both times (173.9 by 261.9
um of core in 02b, 52.8% at the floorplan and 56.9% placed, with scan flops,
taps and repair buffers). Of 10,306 flops, 10,210 were swapped for SDFH and
96 (the reset synchronizers and the TAP) were kept out.

Findings
--------

In 02a the worst path ran from ``scan_en`` through 36 BUFx16f in a chain
(-1,277 ps), because the stand-in SDC timed ``scan_en`` as a functional input
with 470 ps of input delay. The func SDC holds it at 0, as the stand-in now
does. The repair built a chain rather than a tree, so the scan enable needs
its own buffer tree before the shift mode is timed.

``make ci-flow`` on 02a found 17,836 supply pins on no net::

   ci: FAIL place13495/VDD is on no supply
   ci: supplies checked, 17836 open supply pins

These were the buffers from ``repair_design`` and the timing-driven placer.
The placement script now runs ``global_connect`` after detailed placement,
and 02b had none.

``make ci-flow`` on 02b fails on the constraints alone::

   Warning: There are 19 input ports missing set_input_delay.
     core_rst_n  ring_rst_n  scan_in[0] ... scan_in[15]  tap_trst_n
   ci: FAIL check_setup is not clean

The macros (10) passed, and there was no open supply pin.

Timing at SS, ideal clocks
--------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - 02a slack (ps)
     - 02b slack (ps)
   * - worst, whole design
     - -1,277.1 (scan_en)
     - -366.5 (bank 1 output to ``u_freelist.count_q``)
   * - walker loop, bank ``rd_out`` to bank ``addr_in``
     - -192.6
     - +58.3
   * - dequeue stage 2, descriptor ``rdata_out`` to bank ``addr_in``
     - -6.0
     - +121.7
   * - dequeue stage 3, bank ``rd_out`` to ``u_cmd.rsp_*``
     - -215.7
     - -119.5
   * - hold, SS and FF
     - -18.0
     - -10.0
   * - TNS
     - -4,800,871
     - -290,658

In 02b the walker loop had 17 cells between ``g_bank[3]`` ``rd_out[1]`` and
``addr_in[9]``, with two repair buffers right at the bank output (85 and 103
ps) to drive 19 fF of wire. The plan counts eight stages. Stage 3 reached the
response register at 1,236 ps against a required 1,111 ps. The worst paths
all start at a bank output and end in the free list, the response register
or the link array's own check registers, so the bank output fan-out and the
logic after it are the first things the RTL must cut.

Vt mix
------

Synthesis chose LVT for every logic cell, and repair added RVT buffers. After
placement 65,757 cells were LVT, 10,279 RVT and none SLVT (0%, against a
ceiling of 28%).

Stage times (02b, 8 threads)
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 113
   * - floorplan
     - 18
   * - power grid
     - 63
   * - taps
     - 64
   * - scan swap
     - 14
   * - placement and reports
     - 273

The floorplan check was seen to fail once. The placed database of 02a was
copied, ``enq_valid`` was moved to the east edge with ``place_pin``, and
``scripts/check_floorplan.tcl`` ran on the copy::

   FAIL: port enq_valid is on the east edge, not the west
   check: 1 failures

It passed on the database as placed (exit 0), and the copy gave exit 1.

The picture (``02_first_placement.png``) shows 02b with its grid, the four
banks and six regfiles, and the pins on the west, east and south edges.

Not checked yet: the clock tree, hold repair, routing, IR drop and the
``signoff --early`` run.
