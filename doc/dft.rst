Hollyford-BLS scan chains
=========================

Apart from the TAP and the reset synchronizers, every flop of the core and
of the ring node is a scan flop, and the flops are stitched after global
placement into sixteen chains between ``scan_in[15:0]`` and
``scan_out[15:0]``. The chains shift while ``scan_en`` is 1 and test mode is
set through the TAP's SCAN instruction, as "Hollyford-BLS test access"
describes under Scan and test mode. In shift the tester drives ``core_clk``
and ``ring_clk`` in phase at 100 MHz.

Scan flops
----------

After the floorplan, ``flow/scan.tcl`` swaps each ``DFFHQN`` flop for its
``SDFH`` twin with SE on ``scan_en``. Until the chains are stitched, SI takes
the flop's own D, so ``scan_en`` changes nothing and the placer sees no scan
net. Two groups keep their plain flops:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Flops
     - Why they stay off the chains
   * - TAP (``u_tap.*``): its ``tap_tck`` flops, and the 16 core-clock
       flops of the MBIST crossing that sit in ``u_tap``
     - They hold test mode, so shifting them would change the test
       configuration during the test. The flow keeps the whole of
       ``u_tap`` out by name.
   * - Reset synchronizers (``*rst_sync*``)
     - They have an asynchronous reset, which no ASAP7 scan flop has.

The first stages of the ``bls_sync`` synchronizers in the ring crossing are
scanned like any other flop. A chain never ends on one, and the flop that
follows it in its chain is always a flop of its own clock, never a lockup
latch or a scan output. ``flow/scan_stitch.tcl`` moves such a stage one
place towards ``scan_in`` where the placement order would break that rule.

Chains
------

The placement step sources ``flow/scan_stitch.tcl`` right after global
placement, so that repair and legalization see the chains and place the
lockup latches. The script orders the scan flops one clock after another,
the clock with the fewest flops first, and within each clock along a
serpentine over bands of 32 rows (8.64 um), west to east in even bands and
east to west in odd ones. The sequence is then cut into sixteen runs, so
chain lengths differ by at most one flop. With the ring node's flops all in
one run, only the chain that holds them changes clock.

Where a chain passes from one clock to the other, a ``DLLx1`` lockup latch
(``scan_lockup_CHAIN_N``) sits between the two flops. It is clocked by the
launching flop's clock and is open while that clock is low, so it holds the
launched bit through the high phase and the capturing flop may be clocked up
to half a shift period late. The latch adds no shift cycle.

``scan_in[c]`` drives the SI of the chain's first flop, and each flop's QN
drives the next SI. The last QN drives the input of the port buffer of
``scan_out[c]``, which the tie cell drove before. A tie cell left without
loads is removed.

The script traces every chain back from its scan output through the netlist,
and it stops with an error when a chain breaks or differs from its plan, when
a scan flop is on no chain or on two, when lengths differ by more than one,
or when a scan flop has no rising clock from a port, its SE is not on
``scan_en``, or it is clocked by ``tap_tck``.

Clock gates
-----------

The flops of the gated register groups are clocked through clock gates (see
"Hollyford-BLS specification", Clock gating). Every register gate has its SE
on ``scan_en``, and so does every copy that the clock tree stage makes of one.
In shift each gate passes every edge, so the gated flops shift with their
chains like any other scan flop. In capture ``scan_en`` is 0 and each gate
follows its functional enable, which the pattern has loaded, so capture also
tests the enables. A gate whose SE were not on ``scan_en`` would hold its
flops in shift, and the shift simulation would show mismatches on their
chains. The macro gates have SE tied low, because the macros are off the
chains.

To find a flop's clock, the stitcher traces its clock net back through
buffers, inverters and clock gates to a port, so a gated flop counts as a
``core_clk`` flop. The gate is part of that clock's tree, and no lockup latch
is placed between a gated flop and one on the gate's master clock.

Inversion
---------

``SDFHx1`` has only QN, so every flop inverts in shift. A bit that enters at
``scan_in`` shows at the QN of position p (counted from 0 at ``scan_in``)
inverted when p is even and true when p is odd. At ``scan_out`` of a chain
of L flops it comes out L shift cycles later, inverted when L is odd. The
lockup latches do not invert.

Chain map
---------

The script writes the chain map to ``chains.csv`` in the placement stage's
folder, one line a flop in shift order, and the lockup latches to
``lockups.csv`` beside it. Instance names are the netlist's, without escape
characters.

.. list-table:: chains.csv
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - chain
     - 0 to 15, the index of ``scan_in`` and ``scan_out``.
   * - position
     - 0 for the flop next to ``scan_in``.
   * - instance
     - The scan flop.
   * - clock
     - The clock port that reaches its CLK (``core_clk`` or ``ring_clk``).
   * - inverted
     - 1 when its QN shows the complement of the bit that entered at
       ``scan_in``.

.. list-table:: lockups.csv
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - chain
     - The chain that holds the latch.
   * - instance
     - The latch.
   * - launch_clock, capture_clock
     - The clocks of the flops before and after it. The latch is clocked by
       the first.

Pattern constraints
-------------------

The patterns load test mode 1 and BIST select 0. With BIST select low in
capture, the at-speed paths into the macros are the functional ones, which is
how sign-off times the capture mode. The path from BIST select through the
BIST multiplexers to the macros' inputs missed capture timing by 207 ps when
it was left free (run 08).

Shift simulation
----------------

``scripts/scan_shift_sim.py NETLIST CHAINS`` simulates all sixteen chains at
once in Icarus, on the netlist that ``write_verilog`` writes from the
database, with its chain map. ``make scan-sim-final`` runs it on the final
netlist with the chain map of the placement stage (``KEY`` is that stage's
folder):

.. code-block:: sh

   scripts/scan_shift_sim.py build/flow/10_final.v build/flow/place/KEY/chains.csv

The testbench (``tests/scan/scan_shift_tb.sv``) resets the TAP, loads the
SCAN instruction and a test_mode of 1 through the ``tap_*`` pins, and reads
test_mode back in a second DR scan. It then sets ``scan_en`` and shifts with
both clocks in phase at 10 ns. Each chain gets a flush of zeros and a flush
of ones, each as long as the longest chain, and then twice that length of
random bits, different for each chain. Before every rising edge from cycle L
on, the testbench compares ``scan_out`` of each chain with the bit shifted in
L cycles before, inverted as the chain map gives for the chain's last flop.
An unknown output counts as a mismatch. The run passes only when it prints
``SCAN SHIFT PASS``.

The kit's RVT behavioral models are read where they lie, with our own macro
models. The script maps every kit cell of the netlist, of any threshold
voltage, onto its RVT model through a generated wrapper in the work folder
(``build/dft/scan``). Flop and latch outputs get 10 ps of delay there,
because in the zero-delay models a bit would otherwise overtake a clock that
passes through the buffers of the clock tree.

Reset check
-----------

``scripts/reset_xcheck.sh`` is a four-state Icarus simulation
(``tests/reset/reset_xcheck_tb.sv``) with the neighbors idle. It powers up as
a system that parks ``tap_tck`` does: all three resets are asserted together
with ``tap_tck`` stopped, the core and ring resets are released and the
initialization runs while ``tap_trst_n`` is still low, and ``tap_tck`` starts
only after ``tap_trst_n`` is released. Each reset is then asserted alone:
``core_rst_n`` followed by 2,600 core cycles (the initialization and some
margin), ``ring_rst_n``, and ``tap_trst_n``. From the eighth ring clock of the
power-up reset to the end, it samples every output below at each cycle of its
clock, and test mode and BIST select at each core cycle, and an unknown output
or a test control that is not 0 fails the run. In a netlist it finds the two
test controls by their register names (``u_tap.test_mode_q_reg`` and
``u_mbist.bist_sel_q_reg``), as the constraints do.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Clock
     - Outputs that are never unknown
     - Known while their valid is 1
   * - ``core_clk``
     - ``enq_ready``, ``alloc_valid``, ``deq_ready``, ``deq_rsp_valid``,
       ``free_ready``
     - ``alloc_cell``, ``deq_rsp_cell``, ``deq_rsp_eop``, ``deq_rsp_status``
   * - ``ring_clk``
     - ``ring_in_ready``, ``ring_out_valid``, ``ring_irq``
     - ``ring_out_data``
   * - ``tap_tck``
     - ``tap_tdo``, also at each core cycle while ``tap_tck`` is stopped
     -

With no argument it runs on the RTL. ``--rtl DIR`` takes another copy of the
RTL and ``--netlist FILE`` a netlist, which it maps onto the kit's models
as the shift simulation does:

.. code-block:: sh

   scripts/reset_xcheck.sh
   scripts/reset_xcheck.sh --netlist build/flow/10_final.v

MBIST on the netlist
--------------------

``scripts/mbist_netlist.py NETLIST`` runs MBIST on a netlist through the TAP
pins in Icarus, once on clean macro models and once with a stuck bit seeded in
each of the ten macros, three simulations at a time:

.. code-block:: sh

   scripts/mbist_netlist.py build/flow/10_final.v
   make mbist-netlist

The make target takes the netlist of the newest stage in ``build/flow`` (or
``MBIST_NETLIST``) and fails when there is none. The kit cells are mapped as
for the shift simulation, and the script then checks that the netlist holds
exactly the ten macros and points them at ``tests/mbist/macro_delay.sv``. It
wraps our models with 10 ps on their read data, for the same reason the flops
get it.

The testbench (``tests/mbist/mbist_tap_tb.sv``) releases the three resets
with the neighbors idle and waits for ``enq_ready``, which rises when
initialization ends. It then loads MBIST with start 1 and a mask of 0x3FF,
selects MBIST_STATUS, and lets the 20,484 cycles of the run pass. At that point
no command link may be ready. MBIST_STATUS is then read every 1,000 core cycles
until done is 1, at most 20 times. The full March C- runs on all ten macros at
once, over all 2,048 rows of the banks.

Each fault run passes one ``+bist_fault=`` plusarg to the macro models, from
the fault plan ``tests/cases/mbist_faults.csv``. A line of the plan is one run
and gives its name, the macro (numbered as under TAP in "Hollyford-BLS
interface"), the row, the bit and the stuck value. The plan holds one fault in
each macro, the ones that seed 1 drew for the earlier runs below. The script
stops before it simulates when the plan leaves a macro without a fault, names
a row or bit outside its macro or a name twice, or has a line it cannot read.
``--faults FILE`` takes another plan, and ``--case NAME`` runs only the named
cases (``clean`` for the clean run). A clean run passes when it ends with done
1 and fail 0. A fault run passes only when the model reports the fault it was
given and the status has done 1, fail 1, and exactly the seeded macro and
row. A compile error, a crash, a run without exactly one status line, an
unknown status bit or a run longer than 30 minutes fails the check.

A run takes 5.3 minutes of one core on the clock-tree netlist (about 81,000
cells and 8,300 flops), of which the march is about 21,000 core cycles. With
three at once each takes about 7.5 minutes, so the eleven runs take 32
minutes.

On the final netlist of flow run 09a (the frozen RTL, routed) the clean run
and all ten fault runs pass as well. The table below is from the clock-tree
netlist of the trial RTL.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run, on the clock-tree stage's netlist
     - Result
   * - Clean models
     - Pass: done 1, fail 0.
   * - A stuck bit in each macro in turn (seed 1): banks 0 to 3 at rows
       550, 1,044, 1,841 and 859, descriptors 0 to 3 at rows 7, 0, 58 and 7,
       bitmaps 0 and 1 at rows 2 and 108
     - Pass: each run reports fail on the seeded macro at the seeded row.
   * - A copy of the netlist with bit 5 of bank 2's write data tied to 0
     - Fail: the clean run reports fail on macro 2 at row 0.

The macro models read the fault plusarg through a copy of each field, because
Icarus 13 crashes on ``atoi()`` called on an element of a string array.

Results on the final netlist
----------------------------

Flow run 18 (release 1.1) ran both simulations on its final netlist
(``10_final.v``), as flow runs 11 and 14 had before it. The shift simulation
(``make scan-sim-final``) used the chain map of the run's placement stage.
Its log prints the mismatches of each chain and ends with ``SCAN SHIFT PASS:
16 chains, 2680 shift cycles``. The flop counts, clocks and inversions below
are from the chain map, since the log does not print them; the maps of runs 14
and 18 give the same lengths, clock order and inversions as run 11's, and the
mismatch counts of all three runs are zero.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 14 16 18

   * - Chain
     - Flops
     - Clocks, in shift order
     - ``scan_out`` inverted
     - Mismatches
     - Result
   * - 0
     - 670
     - ``ring_clk`` (135), lockup latch, ``core_clk`` (535)
     - no
     - 0
     - pass
   * - 1
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 2
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 3
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 4
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 5
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 6
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 7
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 8
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 9
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 10
     - 670
     - ``core_clk``
     - no
     - 0
     - pass
   * - 11
     - 669
     - ``core_clk``
     - yes
     - 0
     - pass
   * - 12
     - 669
     - ``core_clk``
     - yes
     - 0
     - pass
   * - 13
     - 669
     - ``core_clk``
     - yes
     - 0
     - pass
   * - 14
     - 669
     - ``core_clk``
     - yes
     - 0
     - pass
   * - 15
     - 669
     - ``core_clk``
     - yes
     - 0
     - pass

``make mbist-netlist`` ran the clean run and the ten fault runs of the plan.
Each fault log begins with the model's own line for the fault it took (for
example ``mbist_tap_tb.dut.g_bank[0].u_ram.u_macro.model: address 550 bit
36 stuck at 0``). In all eleven logs initialization ends at core cycle 2,189
and the march starts at core cycle 3,084, both counted from the start of the
simulation, and done is read at the first poll, at most 21,225 core cycles
after the start. The script's own summary lines are not kept with run 11's
outputs, so the last column compares each log's status line with its seeded
fault, which is the test the script makes.

On run 18's final netlist (``make mbist-netlist``, six simulations at a
time, 50 minutes in all) the script compared every run with its plan and
passed, with the same lines as on run 14's:

.. code-block:: text

   mbist_netlist: clean (no fault): done 1 fail 0 macro 0 address 0, expected done, no fail: ok
   mbist_netlist: macro0 (+bist_fault=g_bank[0].u_ram.u_macro:550:36:0): done 1 fail 1 macro 0 address 550, expected fail on macro 0 at 550: ok
   mbist_netlist: macro4 (+bist_fault=g_desc[0].u_ram.u_macro:7:49:1): done 1 fail 1 macro 4 address 7, expected fail on macro 4 at 7: ok
   mbist_netlist: macro9 (+bist_fault=g_bitmap[1].u_ram.u_macro:108:3:0): done 1 fail 1 macro 9 address 108, expected fail on macro 9 at 108: ok
   mbist_netlist: PASS, 11 runs

(four of its twelve lines; the other seven fault runs read alike, each
reported at its own macro and address). The table below is run 11's.

.. list-table::
   :header-rows: 1
   :widths: 12 40 32 16

   * - Run
     - Seeded fault
     - Status read through the TAP
     - Result
   * - clean
     - none
     - done 1, fail 0, macro 0, row 0
     - pass
   * - macro0
     - link bank 0 (macro 0), row 550, bit 36 stuck at 0
     - done 1, fail 1, macro 0, row 550
     - pass
   * - macro1
     - link bank 1 (macro 1), row 1,044, bit 7 stuck at 1
     - done 1, fail 1, macro 1, row 1,044
     - pass
   * - macro2
     - link bank 2 (macro 2), row 1,841, bit 30 stuck at 1
     - done 1, fail 1, macro 2, row 1,841
     - pass
   * - macro3
     - link bank 3 (macro 3), row 859, bit 6 stuck at 1
     - done 1, fail 1, macro 3, row 859
     - pass
   * - macro4
     - descriptor 0 (macro 4), row 7, bit 49 stuck at 1
     - done 1, fail 1, macro 4, row 7
     - pass
   * - macro5
     - descriptor 1 (macro 5), row 0, bit 57 stuck at 1
     - done 1, fail 1, macro 5, row 0
     - pass
   * - macro6
     - descriptor 2 (macro 6), row 58, bit 13 stuck at 1
     - done 1, fail 1, macro 6, row 58
     - pass
   * - macro7
     - descriptor 3 (macro 7), row 7, bit 2 stuck at 0
     - done 1, fail 1, macro 7, row 7
     - pass
   * - macro8
     - bitmap 0 (macro 8), row 2, bit 48 stuck at 0
     - done 1, fail 1, macro 8, row 2
     - pass
   * - macro9
     - bitmap 1 (macro 9), row 108, bit 3 stuck at 0
     - done 1, fail 1, macro 9, row 108
     - pass


Results at integration
----------------------

These runs used the RTL as integrated so far: 62,959 cells after synthesis,
8,249 scan flops and 96 flops kept off the chains. The flow's scripts built
the database through the scan flop swap, and the flow's placement step then
ran with ``flow/scan_stitch.tcl`` sourced right after global placement, so
that repair and legalization saw the chains. Timing used a functional
stand-in SDC, and the clock tree and routing were not run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Stitching
     - 16 chains, nine of 516 flops and seven of 515. One lockup latch, in
       chain 0 from its 135 ``ring_clk`` flops to ``core_clk``. No
       synchronizer stage needed moving. Chain wire from 1.27 to 1.74 mm
       (Manhattan, flop to flop).
   * - Stitching with the synchronizer pattern set to the last flop of
       chain 3, and then to the last ``ring_clk`` flop of chain 0
     - Each moved one place towards ``scan_in``.
   * - Shift simulation of the placed netlist
     - Pass, 2,064 shift cycles in 2.5 min.
   * - Shift simulation of a copy of a stitched netlist in which the SI of
       chain 5 position 200 was moved to the SI net of position 199, which
       leaves position 199 out of the chain
     - Fail: chain 5 alone, 1,262 mismatches from cycle 516.
   * - Reset check of the synthesized and the placed netlists
     - Pass on both, in about 1.5 min each.
   * - Reset check of the synthesized netlist of an RTL copy in which the
       ring node's output valid has no reset
     - Fail: ``ring_out_valid`` unknown from the release of the power-up
       reset on, 703 samples.
   * - Reset check of the RTL
     - Fails to compile (see below).

The chains of the final netlist are reported under Results on the final
netlist.

Icarus 13 stops on these RTL constructs, so the reset check on the RTL fails
to compile:

* the packed-array localparam ``SECDED_MASK`` in ``hollyford_bls_pkg``;
* a part or bit select after a loop-variable index into a multi-dimensional
  packed array, in ``bls_link_array`` and ``bls_reclaim``;
* a conditional expression of two enum constants assigned to an enum
  variable without a cast, in ``bls_walk_sched``.
