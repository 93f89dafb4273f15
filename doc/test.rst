Hollyford-BLS test access
=========================

Production test reaches the block through an IEEE 1149.1 TAP on ``tap_tck``.
The TAP holds the scan configuration (``test_mode``) and runs the memory BIST,
which tests all ten SRAM macros at once at the core clock. The scan chains
themselves are stitched after placement and shift on ``scan_in``,
``scan_out`` and ``scan_en``. The chain map is produced with the netlist.

TAP
---

The controller is the standard sixteen-state machine. TDI and TMS are sampled
on the rising edge of ``tap_tck`` and ``tap_tdo`` changes on the falling edge.
Outside Shift-IR and Shift-DR ``tap_tdo`` is driven low, because the port has
no output enable. The instructions, with each one's code, data register,
length and effect, are listed in "Hollyford-BLS interface", TAP.

All data registers shift least significant bit first. The TAP updates a
register at the rising edge that leaves Update-DR, half a cycle after the
falling edge that the standard names, which no TDO sequence can tell apart.

The TAP resets to Test-Logic-Reset when ``tap_trst_n`` is low or after five
rising edges of ``tap_tck`` with TMS high. ``tap_trst_n`` clears the TAP's
flops asynchronously, with or without ``tap_tck``, and its release goes
through a reset synchronizer, so the TAP leaves reset after the third rising
edge of ``tap_tck``. A system that parks ``tap_tck`` and holds ``tap_trst_n``
low keeps the block in functional mode from power-up. Test-Logic-Reset clears
``test_mode``, the macro mask and any pending start, and it stops a running
BIST.

Scan and test mode
------------------

``test_mode`` is the SCAN data register, held in the flop
``u_tap.test_mode_q``. The timing constraints set case analysis on that flop's
output, 0 in the functional and MBIST modes and 1 in the scan modes. While it
is 1:

* the core and ring reset synchronizers pass their reset pins straight
  through, so the tester controls the resets directly;
* the chains shift while ``scan_en`` is 1 and capture while it is 0.

Test mode does nothing else, and it does not open the clock gates. The
register clock gates take ``scan_en`` as their test enable, so every gated
flop shifts with its chain, and in capture it is clocked through its
functional enable ("Hollyford-BLS scan chains", Clock gates). The macro gates
keep their test enable low and follow the macros' access enables in every
mode, MBIST included.

The TAP's own flops, including ``test_mode_q`` and the TAP reset synchronizer,
are left off the chains, because shifting them would change the test
configuration during the test. The core-clock flops of the MBIST crossing are
scanned like every other core flop. In scan shift the tester drives
``core_clk`` and ``ring_clk`` in phase at 100 MHz, and a lockup latch joins
each pair of chain segments on different clocks.

A scan test loads SCAN with 1, leaves the TAP in Run-Test/Idle, and then
alternates shift and capture with ``scan_en``. Loading SCAN with 0 or resetting
the TAP returns the block to functional mode. The core must be reset after a
scan test.

Memory BIST
-----------

Macro numbers are used in the mask and in the status:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Number
     - Macro
     - Rows tested
   * - 0 to 3
     - link banks 0 to 3 (``fakeram7_2048x39``)
     - 0 to 2047, 39 bits
   * - 4 to 7
     - descriptors 0 to 3 (``fakeregfile_128x64``)
     - 0 to 127, 64 bits
   * - 8, 9
     - bitmaps 0 and 1 (``fakeregfile_128x64``)
     - 0 to 127, 64 bits

The engine runs March C- with solid backgrounds (every bit of a word 0 or
every bit 1):

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Element
     - Order
     - Operations
     - Cycles
   * - 0
     - up
     - write 0
     - 2,048
   * - 1
     - up
     - read 0, write 1
     - 4,096
   * - 2
     - up
     - read 1, write 0
     - 4,096
   * - 3
     - down
     - read 0, write 1
     - 4,096
   * - 4
     - down
     - read 1, write 0
     - 4,096
   * - 5
     - up
     - read 0
     - 2,048

One row counter drives every enabled macro at once. The link banks have one
port, so a read and a write of a row take two cycles. The regfiles follow the
same steps and are accessed only while the row is below 128. Every macro
whose mask bit is 1 is tested, and the others are neither accessed nor
compared. Each run therefore takes 20,480 access cycles, and ``mbist_done``
rises 20,484 core cycles after the start pulse (24.1 us at 850 MHz).

A read reaches the macro at the end of cycle c. In cycle c+1 the macro output
is compared with the expected word and the result is registered, because the
macro's clock-to-output time (240 ps) leaves too little of the period for the
compare and the result logic together. In cycle c+2 the failing macros are
priority-encoded. The lowest-numbered failing macro replaces a higher one, and
a macro keeps the first row at which it failed.

An update of the MBIST register with start 1 raises a start request on
``tap_tck``, which crosses to the core through a two-flop synchronizer and is
held until the core echoes it. The core takes the mask, which stays static
from that update on, one cycle before the engine starts. ``mbist_done`` crosses
back through a synchronizer, and the other status bits are captured only once
done is seen, when they no longer change. A start that arrives while a run is
in progress is ignored. A new start after the run has finished begins another
run.

From the start until the next core reset, ``bist_sel`` switches every macro
wrapper to the BIST side. The core must be idle during the run, and it must be
reset after it, because the macros no longer hold the ledger. A TAP reset
stops a running test with done left at 0, and the core must then be reset as
well.

A typical sequence from Test-Logic-Reset is:

#. Shift IR 0x3 and DR ``0x7FF`` (all macros, start).
#. Shift IR 0x4, wait about 25 us, and shift the 17-bit DR until bit 0 is 1.
#. Read bits 1, 5:2 and 16:6, then assert ``core_rst_n``.

Seeded faults in the macro models
---------------------------------

The behavioral models of both macros take a stuck-at fault from the plusarg
``+bist_fault=NAME:ROW:BIT:VALUE``. Several faults are separated by commas.
A model takes the first fault whose NAME occurs in its own instance path (as
printed by ``%m``, with escape characters removed). For example
``+bist_fault=g_bank[2]:1234:17:0`` makes bit 17 of row 1234 of link bank 2
read as 0. The fault acts on reads, so it holds whatever was written. A
malformed value stops the simulation, and each model that takes a fault
prints it.

Apart from the fault, the models write whole words (or the masked bits of a
regfile word) and change their read data only on a read. A read and a write of
one regfile row at one edge return the old word. The models leave the array
uninitialized, so it is X in a four-state simulator and is filled by the
simulator's own initialization otherwise.

Results
-------

These runs used the RTL of the TAP and the BIST engine with the ten macros
behind their wrappers and the models above, in Verilator. Every run reported
done after 20,484 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Seeded faults
     - Mask
     - fail
     - Macro
     - Row
   * - none
     - 0x3FF
     - 0
     - 0
     - 0
   * - bank 0, row 0, bit 0 stuck at 0
     - 0x3FF
     - 1
     - 0
     - 0
   * - bank 1, row 1234, bit 38 stuck at 1
     - 0x3FF
     - 1
     - 1
     - 1234
   * - bank 2, row 2047, bit 17 stuck at 0
     - 0x3FF
     - 1
     - 2
     - 2047
   * - bank 3, row 517, bit 5 stuck at 1
     - 0x3FF
     - 1
     - 3
     - 517
   * - descriptor 0, row 0, bit 63 stuck at 0
     - 0x3FF
     - 1
     - 4
     - 0
   * - descriptor 1, row 77, bit 0 stuck at 1
     - 0x3FF
     - 1
     - 5
     - 77
   * - descriptor 2, row 127, bit 31 stuck at 0
     - 0x3FF
     - 1
     - 6
     - 127
   * - descriptor 3, row 64, bit 12 stuck at 1
     - 0x3FF
     - 1
     - 7
     - 64
   * - bitmap 0, row 31, bit 40 stuck at 0
     - 0x3FF
     - 1
     - 8
     - 31
   * - bitmap 1, row 100, bit 7 stuck at 1
     - 0x3FF
     - 1
     - 9
     - 100
   * - bitmap 0 row 3, and bank 2 row 1900
     - 0x3FF
     - 1
     - 2
     - 1900
   * - bank 1, row 5, bit 5 stuck at 1
     - 0x3FD
     - 0
     - 0
     - 0
   * - bank 1, row 5, bit 5 stuck at 1
     - 0x002
     - 1
     - 1
     - 5

The clean run and a descriptor 3 fault (row 101) also passed in the full
block RTL with the functional logic running.

In the block testbench, two runs cover the TAP and MBIST. Their times are
from the signoff bench check on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Run
     - MBIST cases
     - Core cycles
     - Time (s)
   * - ring_mbist, review_mbist_stop
     - A clean run on all ten macros with registers read and written while
       it holds the core. A start with another mask during a run is
       ignored, a start with mask zero stops the engine with done left at 0,
       and a restart runs a whole test.
     - 116,406
     - 3.3
   * - mbist_fault
     - Faults seeded in bank 2 (row 1234) and bitmap 1 (row 5), each
       reported in turn as the other is masked out, then no fail.
     - 73,035
     - 2.1

Sign-off's gate-level simulation ran both runs, with the rest of the bench,
on the synthesized and the final netlist of flow run 18 (release 1.1) from
four starting states each, and all passed. MBIST through the TAP pins on the final netlist,
with a fault seeded in each macro, is reported in "Hollyford-BLS scan
chains", Results on the final netlist.
