Hollyford-BLS integration notes
===============================

Hollyford-BLS is a hard block with its own power grid up to M9, and the switch
chip places it four times, once per pipe. Each copy talks to its pipe's
ingress writer on the west edge and to its egress scheduler on the east edge.
The register ring, the TAP, scan, the clocks and the resets reach it from the
south. The top gets the views listed in "Hollyford-BLS hand-off views" and
connects signals at the three pin edges and the supplies on the M9 straps.
The top routes nothing over the block, because the abstract obstructs every
layer over the whole outline.

Every figure below is from flow run 18, the run of release 1.1, unless it
names another.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 176.256 x 264.600 um (3,264 sites of 0.054 um by 980 rows of 0.27 um)
   * - Core
     - 174.096 x 262.440 um, 1.08 um in from every die edge
   * - Signal layers inside
     - M1 to M7
   * - Supply layers inside
     - M8 mesh and M9 straps

Because the die is a whole number of sites and rows, the block lands on the
chip's placement grid in all four orientations used below. The pins sit on
the die edge and are 24 nm wide (84 nm deep, 480 nm for ``core_clk``). The
positions in this table are those that ``place_pins`` chose in run 18, read
from its final database. They equal those that run 11 chose. They can move in
a later run, so the abstract of the release is the one to place.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 10 32

   * - Interface
     - Ports
     - Edge
     - Layer
     - Along the edge, run 18
   * - ingress writer
     - ``enq_*`` (25), ``alloc_*`` (15)
     - west
     - M4
     - y = 130.4 to 134.2 um
   * - egress scheduler
     - ``deq_*`` (28), ``free_*`` (15)
     - east
     - M4
     - y = 130.2 to 134.3 um
   * - scan inputs
     - ``scan_en``, ``scan_in[15:0]``
     - south
     - M5
     - x = 5.05 to 6.59 um
   * - ring, TAP, scan outputs, clocks, resets
     - ``ring_*`` (69), ``tap_*`` (5), ``scan_out[15:0]``, ``core_clk``,
       ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - M5
     - x = 81.9 to 94.7 um, with ``core_clk`` at 88.128 um (the middle)

Placement and orientation
-------------------------

The specification puts each neighbor on a fixed side of the block: the
ingress writer to the west, the egress scheduler to the east, and the ring,
test and clock distribution to the south. It does not say where the four
copies stand on the chip. The orientation of a copy follows from where its
neighbors are, as this table shows. R90 and R270 cannot be used, because they
would turn the block's rows and put its M4 pins on edges where M4 runs along
the edge.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Orientation
     - Ingress writer (block's west pins)
     - Egress scheduler (block's east pins)
     - Ring, test, clocks (block's south pins)
   * - R0
     - west
     - east
     - south
   * - MY
     - east
     - west
     - south
   * - MX
     - west
     - east
     - north
   * - R180
     - east
     - west
     - north

Until the chip floorplan is drawn we assume the four pipes stand two by two
around an east-west spine that carries the register ring, the test signals and
the clock and reset distribution. The two halves of the chip mirror each other
about its north-south center line, and each pipe has its ingress writer on the
outer side of the chip and its egress scheduler towards the center. That
gives:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Copy
     - Orientation
     - Position
   * - pipe 0
     - R0
     - north of the spine, west half
   * - pipe 1
     - MY
     - north of the spine, east half
   * - pipe 2
     - MX
     - south of the spine, west half
   * - pipe 3
     - R180
     - south of the spine, east half

If the chip puts the neighbors elsewhere, the first table gives the
orientation. The mirrored copies reverse the order of the south pins along
the edge (MY and R180), or the order of the west and east pins (MX and
R180), so the top's pin order follows the abstract of each orientation. The
chains, the TAP and the timing models are the same in every orientation.

Supplies
--------

The block's grid is fed only through its M9 straps, which run the full
height of the core and are the supply pins of the abstract. The other grid
layers are internal.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Rail
     - Straps
     - Strap centers from the west die edge, R0 and MX
     - Strap centers from the west die edge, MY and R180
   * - VDD
     - 3
     - 38.58, 88.58, 138.58 um
     - 37.676, 87.676, 137.676 um
   * - VSS
     - 4
     - 13.58, 63.58, 113.58, 163.58 um
     - 12.676, 62.676, 112.676, 162.676 um

Each strap is 3.2 um wide and runs from y = 1.071 to 263.529 um. The straps of
one rail are 50 um apart, the bump pitch, and the two rails are 25 um apart.
With four VSS straps and three VDD straps, VSS is outermost on both sides in
every orientation. The top must set
each copy's x origin so that its straps lie under the chip's bump columns of
the same rail, which differs by 0.904 um between the mirrored and unmirrored
copies.

The block is fed from a staggered bump array at 50 um pitch. The bumps
stand in rows 50 um apart, and each row holds one rail's bumps, one over
each of that rail's straps. The VDD and VSS rows alternate, so each row is
shifted 25 um from the next. Two bumps are then 50 um apart along a row and
55.9 um apart between neighbouring rows, and the array has one bump per
2,500 um2, as a square 50 um array does. The block takes five rows, centered
on the die's height:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Rail
     - Bumps
     - Row centers from the south die edge
     - Bump centers from the west die edge, R0 and MX
   * - VDD
     - 9
     - 32.3, 132.3, 232.3 um
     - 38.58, 88.58, 138.58 um
   * - VSS
     - 8
     - 82.3, 182.3 um
     - 13.58, 63.58, 113.58, 163.58 um

The rows are symmetric about the middle of the die, so an MX or R180 copy
has them at the same heights, and in MY and R180 the bumps move with the
straps as in the table above. The top must place each copy so that these
17 sites fall on the chip's bump array, which in y means that copies of the
block lie a multiple of 100 um apart. The drop figures below were solved
with each bump landing on its strap over a 16 um pad. They no longer hold if
the chip's array feeds the block at fewer of these sites.

The specification's 3% limit on static drop is shared between the levels,
because the drops add. The block's share is its own drop at 1.25 times the
heaviest of the stated loads. The top must keep its own drop, from the supply
to the block's M9 straps, within 3% less the block's share.

The figures for this bump array come from run 26's routed block.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Block drop, worst rail
     - Value
     - Source
   * - Own check at 1.25 x the workload (52.9 mW), SS
     - 2.37% (14.9 mV) on VSS
     - ``make ir-drop``, run 26
   * - Own check at 1.25 x the workload (68.0 mW), FF
     - 2.35% (18.1 mV) on VSS
     - ``make ir-drop``, run 26
   * - Sign-off's check at its own power (52.135 mW, TT)
     - 1.65% on VDD, 1.77% on VSS
     - ``signoff`` ir, run 26

So the block's share is 2.37%, and the top keeps its own drop within 0.63%
of the supply.

The own check takes the workload and MBIST activity from the RTL bench, as
the specification describes under IR drop. Sign-off's check charges the
macros their view figures as well as the stated power and feeds each bump at
five points, so its power lies above the own check's at SS even without the
1.25 factor (on run 26, 52.135 mW at TT against 42.3 mW). Each check leaves
out something that the other counts, so the larger of the two on the routed
block is the block's share.

Clocks
------

The block has three clock pins (``core_clk`` at 1,176 ps, ``ring_clk`` at
10 ns and ``tap_tck`` at 40 ns), each with its own tree inside and each
asynchronous to the others. In scan shift the tester drives ``core_clk`` and
``ring_clk`` in phase at 100 MHz, and the top must deliver them to every copy
in phase. Insertion is measured from the block's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 14 22

   * - Figure
     - SS
     - FF
     - Limit
     - Source, run 18
   * - ``core_clk`` insertion, latest of 10,623 sinks (16 macro clock pins)
     - 311.3 ps
     - 219.7 ps
     - 350 ps
     - own clock report
   * - ``core_clk`` skew over every sink
     - 61.8 ps
     - 54.6 ps
     - 80 ps
     - own clock report
   * - ``core_clk`` mean arrival at the registers
     - 282.1 ps
     - 196.1 ps
     -
     - ``signoff`` clocks
   * - ``core_clk`` port registers (186), farthest from that mean
     - 17.1 ps
     - 10.6 ps
     - 58.8 ps
     - ``signoff`` clocks
   * - ``ring_clk`` mean arrival, farthest of 108 port registers
     - 62.1 ps, 2.9 ps
     - 40.4 ps, 3.0 ps
     - 500 ps
     - ``signoff`` clocks
   * - ``tap_tck`` mean arrival, farthest of 23 port registers
     - 67.8 ps, 12.1 ps
     - 43.0 ps, 7.1 ps
     - 2 ns
     - ``signoff`` clocks

The figures of run 18 count the delay of the ``BUFx4_ASAP7_75t_R`` driving
cell that the constraints put on every input into each sink (24.4 ps at SS
on run 22's final database; run 18's share was not measured). The own clock
report leaves that driver out and measures from the pin, as the hand-off
views do.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. This is the latency that the queue-manager
neighbors balance against. For example, at SS an ingress writer flop that is
clocked 282.1 ps after ``core_clk`` reaches the block's pin has exactly the
470 ps west budget from its clock edge to the block's pin. Clocking it earlier
or later moves the difference straight into that budget, and the port
registers themselves lie within 17.1 ps of the mean.

The top times the block with the Liberty models of the hand-off views, one at
SS and one at FF, each written in a session of its own corner from the
functional constraints without a driving cell. The models are written with
the clocks propagated, so their arcs already hold the block's own tree, and
each clock pin carries that insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``. The top's tree treats a block clock pin as a sink
with that insertion, so that the pin is reached earlier than the neighbors'
flops by about the mean arrival above. The arcs carry no OCV derate, so the
top derates the block's arcs as it derates its own cells, and the top's own
drivers of the block's inputs are timed by the top, since the models have
none. A model gives only the latest clock-to-output delay of an output, which
would make hold at the neighbors' flops look better than it is, so hold on
the block's outputs is timed flat from the netlist, the SPEF and the SDC. A
second pair of models covers the scan ports in scan shift. The capture and
MBIST modes are timed flat in the same way.

Clock gates
-----------

The block gates its own core clock with kit ICG cells inside its tree. Each
of the 16 macro clock pins is gated on its macro's access enable, and 163
groups of flops (write-buffer entries, admission counters, snapshot stages,
mark queues and some control and status registers) on their load enables. The
``ring_clk`` and ``tap_tck`` trees have no gates. The top still sees only the
block's clock pins and clocks a copy as before, but the block's clock and
macro power now follows its traffic and the walkers' work, so its supply
current changes when traffic starts and stops. The clock and power figures
in these notes are run 18's, from before the gates; the drop figures are run
26's.

The scan and MBIST sequences keep their steps. ``scan_en`` is also the test
enable of every register gate, so it must stay 1 through the whole of each
shift and change only between shift and capture, as before. In capture a
gated flop is clocked only when its functional enable is high, so a pattern
generator at the top must model the gates from the netlist, where they are
the kit's integrated clock gating cells. MBIST needs nothing new. The macro
gates follow the BIST engine's enables, so each macro is clocked on its own
accesses and a macro outside the mask gets no clock.

Timing scan shift at the top needs care with the gates. The scan shift
constraints (``sdc/scan_shift.sdc``) hold ``scan_en`` at 1 by case analysis,
and OpenSTA then passes no rising edge through a gate whose test enable is
high, so the flops behind the register gates, over half of the core's,
go untimed in flat timing with those constraints. The block's sign-off times
them. A flat scan shift analysis at the top should hold the scan flops' SE
pins at 1 instead of the port, as the block's own scan shift model does
("Hollyford-BLS hand-off views"); ``scan_en`` drives nothing but those pins and the
gates' test enables. The scan shift timing models carry every scan port's
arcs.

Port budgets
------------

A budget is the part of the period that belongs to the neighbor. The minimum
delays are 0, so every clocked port keeps its hold check against the same
edge. The block's
own share of each path is derived in "Hollyford-BLS timing constraints",
Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 14 26

   * - Interface
     - Ports
     - Clock
     - Budget
     - Modes
   * - ingress writer, west
     - ``enq_*``, ``alloc_*``
     - core
     - 470 ps
     - func, scan_capture, mbist
   * - egress scheduler, east
     - ``deq_*``, ``free_*``
     - core
     - 590 ps
     - func, scan_capture, mbist
   * - ring, south
     - ``ring_in_*``, ``ring_out_*``, ``ring_irq``
     - ring
     - 4 ns
     - all four
   * - TAP, south
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - tck
     - 16 ns (40%)
     - all four
   * - scan, south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - core
     - 4 ns (40% of 10 ns)
     - scan_shift

In scan shift the west and east ports, and in the other modes the scan ports,
have no budget and are bounded at 1,176 ps to keep their paths timed. The
resets are bounded at 1,176 ps from the pin with no hold check, and
``scan_en`` is held by case analysis in every mode, so the tester changes it
only between shift and capture with idle cycles around it. Sign-off times
every input driven by ``BUFx4_ASAP7_75t_R`` and every output into 10 fF. A
weaker driver or a heavier load at the top must be timed again at the top.

Where two copies are joined directly on the ring, or in series on the TAP,
the budgets do not add up, since each side was given 4 ns (or 16 ns) of the
same period. The top must time such a link from the models.

Resets
------

Each copy has its own ``core_rst_n``, ``ring_rst_n`` and ``tap_trst_n``. Each
is asserted asynchronously and released through a synchronizer on its own
clock. At power-up the top must:

#. Assert all three resets together. ``tap_trst_n`` must be low from
   power-up, because with ``tap_tck`` stopped it alone clears test mode and
   the MBIST start and mask. A chip that never runs test holds it low for
   good.
#. Run ``core_clk`` and ``ring_clk``, and release ``core_rst_n`` and
   ``ring_rst_n`` in either order. The ring reset must be released for the
   whole ring at once, every node included.
#. Release ``tap_trst_n`` only for test, with ``tap_tck`` running.

A reset of one domain alone acts only on that domain, and the full effect of
each is given in "Hollyford-BLS interface", Resets. For the top, three
points matter. A core reset puts every cell back on the free list, so the
cells that the pipe's ingress writer and egress scheduler hold are lost to
them, and in practice they are reset with the block. A ring reset must be
applied to the whole ring. After MBIST, or after a TAP reset that stops it,
the core must be reset.

Every handshake output of a domain falls asynchronously with its reset pin,
through the clear of the synchronizer's output flop, so the top must time its
reset tree into the pins as a data path and add the block's pin-to-port delay
below. The Liberty models have no arc for that path, because OpenSTA follows
a flop's clear to its output only with preset and clear arcs enabled
(``sta_preset_clear_arcs_enabled``). The hand-off SDC keeps the core bound,
which matches nothing in a session without those arcs. The table gives the
block's requirement, which sign-off holds for the core outputs and ``make
reset-handshake-final`` for all seven, and the delay at SS that ``make
reset-handshake-final`` gave on run 26's routed block, where all seven are
within their bounds.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Pin
     - Outputs
     - Pin to port, at most
     - Routed, SS, run 26
   * - ``core_rst_n``
     - ``enq_ready``, ``alloc_valid``
     - 706 ps
     - 532.0 ps, 555.4 ps
   * - ``core_rst_n``
     - ``deq_ready``, ``deq_rsp_valid``, ``free_ready``
     - 586 ps
     - 434.3 ps, 423.5 ps, 496.8 ps
   * - ``ring_rst_n``
     - ``ring_in_ready``, ``ring_out_valid``
     - 1,176 ps
     - 273.7 ps, 265.3 ps

For the core outputs the requirement is one core period from the pin to the
neighbor's flop, less the port's output budget. For the ring outputs it is
one core period from the pin to the port, because the ring's 4 ns budget is
longer than a core period. The ring neighbor then sees both outputs low within
5,176 ps of the pin, about half a ring period. In MBIST the core outputs are
held low throughout. In scan test none of these paths is timed, because the
tester holds the resets still through shift and capture.

The first transfer after a release is counted in rising edges of the port's
clock, edge 1 being the first after the reset pin rises. The synchronizer
releases the core units after edge 3, and the core then writes the 2,048
rows of the link banks (edges 4 to 2,051). A release that falls close to an
edge may be taken one edge later, which moves every count by one.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Port
     - First transfer
     - Checked by
   * - dequeue
     - edge 2,054 of ``core_clk``, response at 2,058
     - The bench (runs ``latency`` and ``resets``) holds a dequeue through
       power-up and through each core reset, and fails unless it is taken at
       the first edge ``deq_ready`` is high. The edge number is not checked.
   * - allocate
     - edge 2,058
     - The same runs check that an allocation held through the reset is
       taken at the first edge ``alloc_valid`` is high. The edge number is not
       checked.
   * - enqueue
     - edge 2,054
     - No test checks an enqueue at the first ready edge.
   * - free
     - edge 2,054, with ``free_valid`` high in the cycle before
     - No test checks a free at the first ready edge.
   * - ring input
     - edge 4 of ``ring_clk``
     - No test checks the edge. The bench's ``resets`` run reads a register
       after each ring reset.
   * - TAP
     - TMS first sampled at edge 4 of ``tap_tck``
     - No test checks the edge. In the ``resets`` run the bench steps four
       TCK cycles after each ``tap_trst_n`` pulse before it reads IDCODE.

Every bench run also fails if any command link is ready less than 2,048 edges
after a core reset release, or if none is ready 2,600 edges after it. The
counts in the table are read from the RTL (``bls_reset_sync``, ``bls_cmd``,
``bls_link_array``, ``bls_freelist``, ``bls_ring_node`` and ``bls_tap``), and
a short RTL simulation made for these notes, which is not kept in the
repository, gave the same numbers. The four-state reset check
(``make reset-xcheck-final``) powers up with all three resets asserted and
``tap_tck`` stopped and then asserts each reset alone. It found no unknown
control output on the final netlist of run 18.

Scan and MBIST
--------------

Each copy has sixteen chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, ordered by placement and stitched after global placement.
A scan test loads the SCAN instruction with test mode 1 through the TAP,
which passes the core and ring reset pins straight to the flops, and then
shifts while ``scan_en`` is 1. The chain map is
``chains.csv`` in the placement stage's folder, with the lockup latches in
``lockups.csv`` beside it, as "Hollyford-BLS scan chains", Chain map
describes. The patterns must load 0 into ``u_mbist.bist_sel_q_reg`` (BIST
select), because scan capture is timed with it low.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Value
     - Source
   * - Chains 0 to 10
     - 670 flops each
     - chain map, run 18
   * - Chains 11 to 15
     - 669 flops each, ``scan_out`` inverted
     - chain map, run 18
   * - Scan flops
     - 10,715
     - chain map, run 18
   * - Lockup latches
     - one, ``scan_lockup_0_0`` in chain 0, from its 135 ``ring_clk`` flops
       to its 535 ``core_clk`` flops
     - lockup list, run 18
   * - Shift simulation of every chain
     - pass, 2,680 shift cycles at 100 MHz
     - ``make scan-sim-final``, run 18

MBIST runs March C- on all ten macros at once at the core clock. The top
reaches it through the same TAP: the MBIST instruction starts a run with a
macro mask, and MBIST_STATUS gives done, fail and the first failing macro and
row once the run ends, 20,484 core cycles after the start. The tester polls
the 17-bit status until done (bit 0) is 1 and then reads fail, macro and row.
For example, done 1, fail 1, macro 2 and row 1,841 mean that link bank 2 was
the lowest-numbered macro to fail, first at row 1,841. The instructions are
listed in "Hollyford-BLS interface", TAP, and a typical sequence is in
"Hollyford-BLS test access", Memory BIST. The core must be idle during a run
and must be reset after it. The results on the final netlist are in
"Hollyford-BLS scan chains", Results on the final netlist.

The specification does not say how the chip reaches the four copies' TAPs and
chains. Each TAP is a complete IEEE 1149.1 controller, so the four can stand
in series with a shared ``tap_tck``, ``tap_tms`` and ``tap_trst_n``, each
adding 4 bits of instruction register. All four copies return the same
IDCODE (0x1B15_0A63), so a copy is known only by its place in the series.

Estimates and what was not checked
----------------------------------

The macros have a typical-only view, derated by 10% in the block's timing.
Every timing figure through a macro is therefore an estimate, and so are the
arcs through the macros in the Liberty models. The macro power in the drop
figures is the specification's estimate (3.0 mW per link bank and 1.2 mW per
regfile), and the workload activity is the assumption stated above.

These were not checked:

* The block has been checked only as its own database places it (R0). The
  MX, MY and R180 copies, their strap positions and their pin order come
  from the geometry above and have not been read back or checked for DRC at
  a top.
* No drop of the top or the package has been computed. The bump array
  above is the block's own assumption of the chip's array, matched to the
  straps, and has not been checked against a chip bump map.
* The four TAPs in series, and a ring of four copies, have not been
  simulated.

Run 18 ended with SIGNOFF PASS and all nine own steps of ``make signoff``
passing, and its views step rebuilt the views from run 18's final database,
each in a session of its own, and read them back. Run 18 is two make calls
on one ``build/``, as its record says.
