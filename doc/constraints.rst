Hollyford-BLS timing constraints
================================

The block has three clocks, each asynchronous to the others, and is timed in
four modes. Every mode has a top file in ``constraints/modes`` that sets the
mode's case analysis and then reads the shared files, which are arranged by
clock and interface: clocks, drivers and loads with the derates, the west,
east, ring, TAP and scan edges, the resets and the crossings. All times are in
ps and all loads in fF, as in the kit's Liberty.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1,176 ps, 10 ns in scan shift
     - everything but the ring node and the TAP
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - ring node and its side of the register handshake
   * - ``tap_tck``
     - ``tap_tck``
     - 40 ns
     - TAP controller and its registers

Every clock carries 35 ps of setup and 8 ps of hold uncertainty. In scan shift
the tester drives ``core_clk`` and ``ring_clk`` in phase, so paths between
them, the lockup latches among them, are timed as synchronous in that mode
alone.

Modes
-----

The test controls are held by case analysis. Test mode and BIST select are
register outputs (``u_tap.test_mode_q_reg`` and ``u_mbist.bist_sel_q_reg``),
and the SDC finds them by name in the netlist. Kit flops drive only QN, so the
SDC holds QN at the inverse of the control. Where a netlist lacks the register
it holds the driver of the control's net, and it stops with an error when it
finds neither.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Mode
     - ``core_clk``
     - Test mode
     - ``scan_en``
     - BIST select
   * - ``func``
     - 1,176 ps
     - 0
     - 0
     - 0
   * - ``scan_shift``
     - 10 ns
     - 1
     - 1
     - free, since shift loads either value
   * - ``scan_capture``
     - 1,176 ps
     - 1
     - 0
     - 0, which the patterns must load
   * - ``mbist``
     - 1,176 ps
     - 0
     - 0
     - 1

Test mode resets low with the TAP and BIST select with the core, and only the
SCAN and MBIST instructions set them, so the functional mode holds both low.
Test mode bypasses the core and ring reset synchronizers for the whole of a
scan test and has no other effect on timing. It does not reach the clock
gates. With ``scan_en`` held, no mode times the scan enable tree itself.
The tester changes ``scan_en`` only between shift and capture, with idle cycles
around it.

Port budgets
------------

A port budget is the part of the period that the neighbor uses, counted from
the mean clock arrival at our registers (``at_mean_arrival``). The block keeps
the period less the budget and the setup uncertainty for its own side, from the
pin to the first flop or from the last flop to the pin. Minimum delays are 0,
so every clocked port keeps its hold check.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 14 14 16

   * - Edge
     - Ports
     - Clock
     - Budget
     - Ours
     - Modes
   * - west
     - ``enq_*``, ``alloc_*``
     - core
     - 470 ps
     - 671 ps
     - func, scan_capture, mbist
   * - east
     - ``deq_*``, ``free_*``
     - core
     - 590 ps
     - 551 ps
     - func, scan_capture, mbist
   * - south
     - ``ring_in_*``, ``ring_out_*``, ``ring_irq``
     - ring
     - 4 ns
     - 5,965 ps
     - all
   * - south
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - tck
     - 16 ns (40%)
     - 23,965 ps in, 3,965 ps out
     - all
   * - south
     - ``scan_in``, ``scan_out``
     - core
     - 4 ns (40%)
     - 5,965 ps
     - scan_shift

The TAP drives ``tap_tdo`` from the falling edge and the tester samples it on
the rising one, so the output path has half a period less the budget. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

Loop budgets
------------

The walker loop (bank output, bank decode, four-way late grant, address
multiplexer, BIST multiplexer, bank address) is a single-cycle path with no
exception, and so are the dequeue stages. The figures below are the plan's
estimates at the slow corner. They rest on the macros' typical-only view, which
we derate by 10%, so the macro's 218 ps clock-to-output is budgeted at 240 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Walker loop part
     - Budget
   * - macro clock to output, derated
     - 240 ps
   * - wires, about 100 um up the channel and back
     - 140 ps
   * - logic, eight stages
     - 300 ps
   * - macro address setup
     - 55 ps
   * - setup uncertainty
     - 35 ps
   * - clock OCV and skew
     - 45 ps
   * - total, against 1,176 ps
     - 815 ps

The dequeue stage 2 (descriptor output to bank address, about 100 um) is
budgeted at 750 ps and stage 3 (bank output, SEC-DED correction, response
register) at 650 ps. At the first placement every path must lie within 5% of
the period with scan flops, OCV and uncertainty in.

The walker loop ends at the enable of the bank's clock gate (``ram_ce``) as
well as at the bank address. We budget that end at 40 to 55 ps less than the
address end, because the gate checks its enable ahead of the bank's clock pin
(see Clock gates). ``make walker-loop`` reports both ends.

Clock gates
-----------

Every clock gate is the kit's latch-based ICG, and OpenSTA takes its checks
from the cell's Liberty: setup and hold of ``ENA`` and ``SE`` against the
rising edge of ``CLK``. The SDC adds no clock gating check of its own, and
the checks apply in every mode. The case analysis on ``scan_en`` in the mode
table also holds the register gates' test enable, so in scan shift, the only
mode with ``scan_en`` at 1, every register gate passes every edge. In the
other modes each follows its enable. The macro gates have their test enable
tied low and follow the macros' access enables in every mode. No gate enable
path has a timing exception.

A gate's enable is checked against the edge at the gate's clock pin, which
comes earlier than the edge at its flops by the gate's delay, so an enable
has less of the period than a data path into the same flops. The reset term
of each register gate comes from a flop (``gate_reset_q``), so it is timed as
an ordinary single-cycle path like the load enable beside it.

Derates
-------

Cells and nets are derated by 5% early and late, on clock and data paths. The
two macros (``fakeram7_2048x39`` and ``fakeregfile_128x64``) have only a
typical view, so the derate on their lib cells is 10% each way in place of 5%.

Exceptions
----------

Every crossing and asynchronous input is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period at speed (1,176 ps, the longest bound
the specification allows), with hold cut by ``set_false_path -hold``. There is
no clock group. The only full false paths run from a reset pin to the
handshake outputs that it gates, and from ``tap_trst_n`` to ``tap_tdo``, for
the reasons in the table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Exception
     - Modes
     - Reason
   * - test mode, ``scan_en``, BIST select held
     - per the mode table
     - Each mode fixes the test configuration that the TAP sets.
   * - resets, 1,176 ps from the pin, hold cut
     - all
     - The resets are asynchronous. Each clears its own synchronizer, and in
       scan test it reaches the synchronous resets through the bypass.
   * - ``core_rst_n`` to ``enq_ready``, ``alloc_valid``, ``deq_ready``,
       ``deq_rsp_valid``, ``free_ready``, 1,176 ps
     - func, mbist
     - The synchronizer's output falls with the pin and gates every core
       handshake output, so that no port completes a transfer on the edge
       after a reset is asserted. The bound runs from the pin to the
       neighbor's flop, so the output budget is taken off it and the block
       keeps 706 ps on the west ports and 586 ps on the east ports.
   * - ``core_rst_n`` to the same outputs, cut
     - scan_shift, scan_capture
     - In scan test the bypass takes the pin straight to the outputs. The
       tester holds the resets still through shift and capture, and no
       neighbor reads the handshake.
   * - ``ring_rst_n`` to ``ring_in_ready``, ``ring_out_valid``, cut
     - all
     - The same gating for the ring handshake. The ring's 4 ns output
       budget is longer than the longest bound that the specification
       allows, so a bound that ends at the port can never be met, and a bound to an inner
       pin would stop the ports' own paths. Outside scan test our own check
       holds the pin-to-port delay to 1,176 ps (see below).
   * - ``tap_trst_n`` to ``tap_tdo``, cut
     - func, mbist
     - TRST clears the TDO flop through its synchronizer. The tester samples
       TDO only in a shift state, several TCK edges after TRST is released.
   * - ``core_clk`` and ``ring_clk``, both ways, 1,176 ps, hold cut
     - func, scan_capture, mbist
     - Register handshake: request and acknowledge pass two-flop
       synchronizers, address, data and read data are held while they are
       up, and the interrupt level is synchronized into the ring domain.
   * - ``tap_tck`` and ``core_clk``, both ways, 1,176 ps, hold cut
     - all
     - MBIST start request and its echo, the TAP's reset state and the held
       mask into the core, MBIST done and the held result back to the TAP.
   * - west and east ports, 1,176 ps
     - scan_shift
     - Every flop takes its scan input in shift and the neighbors are idle,
       so these ports have no budget. The bound keeps their paths timed.
   * - scan ports, 1,176 ps
     - func, scan_capture, mbist
     - ``scan_en`` holds every scan flop on its functional input, so the
       chains carry nothing. The bound keeps their paths timed, and it is set
       only once the chains are stitched, since before that the scan ports
       reach nothing. The inputs also get a zero input delay on
       ``core_clk``, because an unclocked port starts no timed path and the
       chain heads' scan inputs would be unconstrained endpoints.

Test mode crosses from the TAP to the core and the ring node as a static
signal that case analysis holds in every mode, so it needs no bound.

Reset to handshake outputs
--------------------------

Outside scan test a reset pin reaches the handshake outputs only through the
asynchronous clear of its synchronizer's output flop (``RESETN`` to ``QN`` of
a ``DFFASRHQNx1``). OpenSTA follows that arc only with preset and clear arcs
enabled, and without them the core bound above matches no path. The sign-off
configuration therefore sets ``sta_preset_clear_arcs_enabled`` to 1 in the
functional and MBIST modes. The flow's timing stages set it to 1 as well, so
timing repair sees these paths. With the arcs enabled, the 1,176 ps bound
from each reset pin also covers every flop that takes the reset
synchronously, and it would reach ``tap_tdo`` through the TDO flop's clear
with the 16 ns TDO budget taken off, which is why that path is cut. In MBIST
the BIST select holds the functional units in reset, so the core handshake
outputs are constant and the core bound matches paths in the functional mode
alone.

``make reset-handshake`` (placed database, placement parasitics) and ``make
reset-handshake-final`` (final database and its SPEF, a step of ``make
signoff``) time the seven paths at SS in the functional mode with the arcs
enabled. They hold the core paths to the bound in the table, and lift the cut
on the ring paths to hold their pin-to-port delay to 1,176 ps, so the ring
neighbor sees both outputs low within 5,176 ps of the pin. The check fails
when a path is missing, misses its bound, or does not pass a synchronizer's
output flop.

Clock tree
----------

The same files serve before and after the clock tree. Before it the clocks are
ideal and ``at_mean_arrival`` gives only ``-clock``. A flow sets
``::clock_tree_built`` to 1 and reads the mode again after the tree is built.
The clocks are then propagated and each port delay gains a ``-reference_pin``
at the register nearest the mean arrival, so the budgets follow the tree's
insertion delay. A session reads one mode, since constraints from a second
read are added to those of the first.

Implementation
--------------

Every flow stage reads the functional mode. Around ``repair_design`` the
stages lift the case analysis on ``scan_en``, test mode and BIST select, so
that the scan enable tree, the reset bypasses and the macros' BIST inputs get
their buffers too, and put it back before timing repair. Sign-off reads each
mode on its own.

The block is one flat level with no partitions, so there is no hierarchy to
time flat across: sign-off's timing of the block in each mode is its flat
timing.
