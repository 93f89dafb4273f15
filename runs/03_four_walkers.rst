Run 03: four walkers, and where placed timing fails
===================================================

Run 03 is the first placement of the whole RTL after the bench passed all
twelve runs. It took the RTL of the commit that set ``WALKERS`` to four
through ``make place`` (synthesis to detailed placement, 8 threads), and
decided the walker count and the RTL fixes that followed.

Walker count
------------

The plan sets ``WALKERS`` from the first synthesis, to the count that brings
the block nearest 53,000 cells. The same RTL (8-entry write buffers, the first
accounting unit) was synthesized with eight and with four walkers:

.. list-table::
   :header-rows: 1

   * - Walkers
     - Cells
     - Area with macros (um2)
   * - 8
     - 61,465
     - 22,980
   * - 4
     - 53,574
     - 22,003

Each walker adds about 2,000 cells, and four already lies above 53,000, so
four, the lowest count allowed, is the nearest. With four walkers P is 24,576 cycles. The write buffers then grew to
20 entries, because 8 and 16 left the command links a few refused slots in
the full-rate bench runs (min_command_rate 0.4991 to 0.4998 against 0.5), and
the accounting unit shrank from 15,668 to 8,944 cells. Run 03 synthesized to
63,370 cells.

Floorplan and placement
-----------------------

The floorplan log gives::

   floorplan: cells 8547.9 um2, macros 15233.3 um2, core 172.96 x 260.55 um, utilization 0.528

Placement ended at 57% utilization (``Design area 25580 um^2 57% utilization``).

Timing at SS, ideal clocks
--------------------------

::

   worst slack max -303.6
   worst slack min -10.3
   tns max -151517.7

Failing endpoints grouped by the unit of their start and end point (an
OpenSTA run on the placed database with the func SDC, kept in the build
folder):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
   * - bank output to dequeue-word regfiles (``g_desc[2]``, ``g_desc[3]``)
     - 68
     - -303.6
   * - link array to itself (check cycle, replay)
     - 60
     - -303.3
   * - bank output to free list (pop)
     - 106
     - -293.3
   * - link array to free list
     - 104
     - -273.2
   * - bank output to command front end (stage 3)
     - 67
     - -262.1
   * - core reset synchronizer to command front end
     - 733
     - -141.0

The walker loop met with +16.5 ps, dequeue stage 2 with +50.9 ps, and stage 3
missed by 212 ps.

Diagnosis
---------

* The free-list pop used its checked entry (bank output through SEC-DED) in
  the same cycle to update the stack's top and count.
* The check cycle of the link array compared the whole raw and checked
  entries and fed the replay into the walkers' issue logic and the arbiter's
  slot registers in the same cycle.
* Dequeue stage 3 ran the uncorrectable flag through the ``deq_total`` and
  parity logic to the regfile's write data.
* The core reset synchronizer drove all 10,000 flops from one net, which
  ``repair_design`` buffered as a chain of BUFx3 and BUFx5 with fanouts of 38
  to 62 (1,251 ps to the last flop).

Fixes that followed
-------------------

* The pop's checked entry is registered before use; the planner skips the
  stack popped last.
* Only the next field is compared, in a cycle of its own, and the replay
  comes a cycle later.
* Both outcomes of the dequeue word's total group are prepared in stage 2.
* One kept reset flop per unit.
* The placement stage runs ``repair_timing -setup`` after detailed placement,
  with SLVT allowed. On run 03's database alone this took WNS from -303.6 to
  -198.9 ps with LVT and RVT, and to -134.0 ps (TNS -41.5 ns) with SLVT on 554
  cells (0.7%), in 3 and 8 minutes.

Run 04 records the result.

The picture (``03_four_walkers.jpg``) shows the placed cells without the grid:
logic fills the two channels and the southern band, and the strips outside
the outer banks hold little.
