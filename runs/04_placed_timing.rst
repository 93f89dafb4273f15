Run 04: placed timing within 5% of the period
=============================================

Run 04 took the RTL after the timing fixes of run 03 (registered free-list
pop, replay a cycle after the check, dequeue stage 3 with both total groups
prepared, one reset flop per unit, flat write-buffer search) through
``make place``, whose placement stage now ends with ``repair_timing -setup``
and SLVT allowed. Synthesis gave 60,902 cells. The outline and utilization
followed from the synthesized area as before (57% placed, design area 25,270
um2).

From the placement log::

   final |      15 |     618 |        8 |      0 |    26 |    +0.0% |   -8.740 |      -45.5 |      -21.0 |      4 | g_desc\[3\].u_ram.u_macro/wdata_in[45]
   worst slack max -8.9
   worst slack min -13.4
   tns max -22.4

The worst setup slack at SS, with ideal clocks, 5% OCV, the 10% macro derate,
35 ps uncertainty and scan flops in place, is -8.9 ps, well inside the 5% of
the period (58.8 ps) that the first placement must reach. Four endpoints fail,
all on the dequeue word's write data (bank 0 output through SEC-DED to
``g_desc[2]`` and ``g_desc[3]`` ``wdata_in``).

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Run 03 (ps)
     - Run 04 (ps)
   * - worst, whole design
     - -303.6
     - -8.9
   * - TNS
     - -151,518
     - -22.4
   * - walker loop, bank ``rd_out`` to bank ``addr_in``
     - +16.5
     - +28.8
   * - dequeue stage 2, descriptor ``rdata_out`` to bank ``addr_in``
     - +50.9
     - +39.1
   * - dequeue stage 3, bank ``rd_out`` to ``u_cmd.rsp_*``
     - -212.4
     - +5.5
   * - hold, SS and FF, before the clock tree
     - -10.3
     - -13.4

The walker loop runs through 19 cells from ``g_bank[0]`` ``rd_out[1]`` to
``addr_in[6]``, arriving at 1,062 ps against 1,091 ps. A BUFx6f driving
8.9 fF of wire between the bank output and the decode costs 150 ps of it, so
the loop's slack depends on where the placer puts the channel logic. Hold
repair must not add to this path; that is checked after the clock tree.

Repair swapped 498 cells to SLVT, 0.6% of 77,078 placed cells (LVT 68,681,
RVT 7,899), against the 28% ceiling. The placement stage took 548 s on 8
threads, of which setup repair took about half.

Not yet done or not met
-----------------------

* ``scan_en`` has no buffer tree. The func SDC holds it at 0, so repair left
  its 10,000 SE pins on one net, and the report lists them with slews near
  97 ns against a 320 ps limit. The shift mode needs a buffer tree on it
  before the clock tree is built.
* The four failing endpoints are inside the 5% margin and are left to repair
  after the clock tree.
* Clock tree, hold repair, routing and the IR analysis are not run.
