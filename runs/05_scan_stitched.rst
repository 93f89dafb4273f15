Runs 05 and 06: scan chains stitched in placement, test-control nets buffered
===========================================================================

Run 05 added the scan stitching to the placement stage (right after global
placement) and lifted the case analysis on ``scan_en`` while ``repair_design``
ran, because run 04 had left its 10,000 SE pins on one unbuffered net. Run 06
did the same for the ``test_mode`` and ``bist_sel`` registers' outputs, which
run 05 showed as the next unbuffered nets. Both took the same RTL (61,174
cells synthesized, with the walker marking a broken queue's tail).

Chains
------

``flow/scan_stitch.tcl`` wrote sixteen chains of 634 and 633 flops, ordered by
placement, with one ``DLLx1`` lockup latch where chain 0 passes from its
``ring_clk`` flops to ``core_clk`` flops (``chains.csv`` and ``lockups.csv``
in the stage folder). The scan shift simulation of run 05's placed netlist::

   scan_shift_tb: chain 15, 0 mismatches
   SCAN SHIFT PASS: 16 chains, 2536 shift cycles
   scan_shift_sim: PASS

and the four-state reset check on the same netlist::

   RESET XCHECK PASS: power-up, core, ring and TAP resets
   reset_xcheck: PASS

Both scripts were seen to fail on bad inputs when they were written (a moved
SI connection, and a netlist without one register's reset); ``doc/dft.rst``
gives the cases.

Timing at SS, ideal clocks
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
     - Run 06
   * - WNS (ps)
     - -8.9
     - -6.6
     - -0.2
   * - TNS (ps)
     - -22.4
     - -12.6
     - -0.2
   * - hold, SS and FF (ps)
     - -13.4
     - -3.1
     - -3.1
   * - walker loop (ps)
     - +28.8
     - +59.9
     - +63.5
   * - dequeue stage 2 (ps)
     - +39.1
     - +127.7
     - +127.7
   * - dequeue stage 3 (ps)
     - +5.5
     - +2.3
     - +5.3
   * - pins over the 320 ps slew limit
     - 11,014 (``scan_en``, 97 ns)
     - 924 (``bist_sel``, 4.4 ns)
     - 11 (two repair-buffer nets, 411 ps)
   * - SLVT share
     - 0.6%
     -
     - 0.9%

From run 06's log::

   worst slack max -0.2
   worst slack min -3.1
   tns max -0.2
   Design area 25513 um^2 57% utilization.

Open after run 06
-----------------

* Eleven pins on two nets that repair buffers drive are 91 ps over the slew
  limit, because setup repair and legalization moved cells after
  ``repair_design``. A last ``repair_design`` belongs after the clock tree.
* The scan enable now has a buffer tree, but shift timing at 10 ns has not
  been reported yet; sign-off's ``scan_shift`` mode will.
* Clock tree, hold repair, routing and IR are not run.
