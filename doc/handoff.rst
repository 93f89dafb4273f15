Hollyford-BLS hand-off views
============================

Chip integration gets the block as a set of views written from its final
database, ``build/flow/10_final.odb`` unless ``VIEWS_INPUT`` names another.
``make views`` writes them under ``build/views`` (or ``VIEWS_OUT``), each
in an OpenROAD session of its own with at most ``VIEWS_THREADS`` (4)
threads, and logs every session in ``build/views/logs``. Every text view
starts with a comment line that names ``flow/views.tcl``, the tool command
and the database it came from.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - View
     - Files
     - Written by
   * - GDS
     - ``gds/hollyford_bls.gds``
     - a copy of the stream that the GDS stage writes beside the database
   * - Abstract
     - ``lef/hollyford_bls.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions widened to
       the outline
   * - Timing models
     - ``ss/hollyford_bls_ss.lib``, ``ff/hollyford_bls_ff.lib``
     - ``write_timing_model`` in the functional mode, one session a corner
   * - Scan shift models
     - ``ss/hollyford_bls_scan_shift_ss.lib``,
       ``ff/hollyford_bls_scan_shift_ff.lib``
     - ``write_timing_model`` in scan shift, one session a corner
   * - Netlists
     - ``netlist/hollyford_bls.v``, ``netlist/hollyford_bls_powered.v``
     - ``write_verilog`` of the scan-inserted database, without and with
       supply pins
   * - Parasitics
     - ``ss/hollyford_bls_ss.spef``, ``ff/hollyford_bls_ff.spef``
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - Constraints
     - ``sdc/func.sdc``, ``sdc/scan_shift.sdc``, ``sdc/scan_capture.sdc``,
       ``sdc/mbist.sdc``
     - ``write_sdc`` after each mode's constraints are read
   * - Chain map
     - ``scan/chains.csv``, ``scan/lockups.csv``
     - the chains traced through the final database

Each view has a make target of its own (``views-gds``, ``views-lef``,
``views-liberty``, ``views-netlist``, ``views-spef``, ``views-sdc`` and
``views-chains``). ``views-check`` and ``views-liberty-check`` read the views
back, as described below. ``make views`` fails when a session fails, when a
view is missing or empty, or when a check fails, and a view that fails its
own checks is deleted so that it cannot be handed on by mistake.

Timing models
-------------

The models are what the top times the block with. We write one at SS and one
at FF, each in a session that loads only that corner's libraries. With both
corners loaded, the fast model took the slow corner's clock-to-output delays,
which hides hold misses at the top.

The functional models are written from ``constraints/views/func.sdc``, which
is the functional mode with no driving cell on the inputs. A driving cell
would be counted into every arc by ``write_timing_model`` (4 to 35 ps, see
below), largely through the cell on ``core_clk``, and the top would then see
hold at the block's inputs as better than it is. The top times its own drivers instead. The scan
shift models come from ``constraints/views/scan_shift.sdc`` in the same way
and cover the scan ports with their 4 ns budgets at 100 MHz, which the
functional models bound only by a maximum delay. That file also moves the
scan enable's case analysis from the ``scan_en`` port to the scan flops' SE
pins. With the port held at 1, OpenSTA passes no rising edge through a clock
gate whose test enable is high, so the flops behind the register gates went
untimed, and flow run 19's first scan shift models had no arc for
``scan_in[15]``, ``scan_out[0]`` and ``scan_out[15]``, whose chains start or
end at such a flop (the Liberty check below failed on them at both
corners). ``scan_en`` drives only the flops' and the gates' SE pins, so the
gates then pass the clock as in shift, and every scan port has its arcs.

The clocks are propagated, so the arcs hold the block's own clock trees, and
each clock pin carries its insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``. While it writes, ``write_timing_model`` sets the
port delays, the output loads and the OCV derates aside. The arcs are
therefore the block's own delays without derates, and the top applies its
own. Output arcs are tables over the load, taken from the port buffer's
Liberty table. The tool writes the supplies as signal inputs, so we rewrite
them as ``pg_pin`` groups at the library's nominal voltage (0.63 V at SS,
0.77 V at FF).

A model gives only the latest clock-to-output delay of each output. A top
that checks hold at a neighbor's flop against the model reads that late
delay, and the shortest delay of the same output is shorter, by the amount
listed under Results. Hold on the block's outputs must therefore be timed
flat at the top, with the netlist, the SPEF and the mode's SDC.

The models have no arc from ``core_rst_n`` or ``ring_rst_n`` to the
handshake outputs that they gate. That path runs through the clear of a
synchronizer flop, and the sessions that write the models leave OpenSTA's
preset and clear arcs off. "Hollyford-BLS integration notes", Resets, gives
the top the block's requirement and delays for it.

Model against flat timing
-------------------------

``scripts/liberty_check.tcl`` compares each model with the block's own
flat timing at a few ports of every interface. The flat side is the final
database with the same corner, parasitics and SDC as the model, timed once
as signed off and once with the derates removed, since the model has none.
For every named port the script finds each arc of the model (setup and hold
of an input, clock-to-output delay of an output, by clock, clock edge and
data transition) and figures the same quantity from the timer's paths in
the way ``write_timing_model`` does:

* setup of an input is the longest data delay from the pin, less the capture
  clock's latency, plus the library setup time, worst over the endpoints of
  a clock edge;
* hold of an input is the capture clock's latency, less the shortest data
  delay, plus the library hold time, worst over the endpoints;
* the clock-to-output delay is the latest arrival at the output from the
  launching clock edge at the clock pin.

An output's table is read at the 10 fF that the constraints put on the port,
which is where the top reads it. A port fails when an arc is found on one
side only, when a named port or path does not exist, and when the two
figures differ by more than 3 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Interface
     - Ports compared
     - Model
   * - west
     - ``enq_valid``, ``enq_queue[8]``, ``enq_cell[0]``, ``enq_eop``,
       ``alloc_ready``, ``enq_ready``, ``alloc_valid``, ``alloc_cell[12]``
     - functional
   * - east
     - ``deq_valid``, ``deq_queue[0]``, ``free_valid``, ``free_cell[12]``,
       ``deq_ready``, ``deq_rsp_valid``, ``deq_rsp_cell[0]``,
       ``deq_rsp_eop``, ``free_ready``
     - functional
   * - ring
     - ``ring_in_valid``, ``ring_in_data[0]``, ``ring_out_ready``,
       ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data[31]``,
       ``ring_irq``
     - functional
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - functional
   * - scan
     - ``scan_in[0]``, ``scan_in[7]``, ``scan_in[15]``, ``scan_out[0]``,
       ``scan_out[7]``, ``scan_out[15]``
     - scan shift
   * - outputs
     - every other output: in the functional model each output but
       ``scan_out``, in the scan shift model each ``scan_out``
     - the model of its mode

The input arcs are the timer's own figures found the same way, and they agree
to within 0.1 ps. The output tables are rebuilt by ``write_timing_model``
from the port buffer's Liberty table and read at the load that the top puts
on the pin. The short wire inside the block from the port buffer to the pin,
with its own delay and capacitance, is not in them, so a model output comes
out a little early, by about the wire's resistance times the top's load. On
the routed database of flow run 13 the outputs were 0.9 to 2.4 ps early at SS
(``free_ready`` and ``ring_irq`` the most). We allow 3 ps. On run 25's final
database the check, then given seven sampled outputs, failed at
``ring_in_ready`` (3.1 ps early, its buffer 5.4 um from the pin in the
crowded south edge); given every output it failed six arcs, up to 3.3 ps at
``ring_out_data[6]``. Since run 26 the patch stage moves each output port
buffer that stands more than 1.5 um from its pin into the place of a cell of
the same outline nearer the pin (``flow/patch.tcl``, output port buffers
beside their pins), and the check compares every output. An early output costs the top setup margin, of which the 35 ps
setup uncertainty holds ten times as much, and it errs on the safe side for
hold. The mistakes that the check is there to catch are larger. A model
written with the signed-off SDC, driving cells included, is 4 to 35 ps off
on every arc. A fast model compared at SS is 75 to 323 ps off on the outputs
and 2.4 to 185 ps on the setup arcs, and fails 77 of 82 pairs at 3 ps. Its
hold arcs change least (1.5 to 33 ps), because the clock latency and the
data delay scale together between corners.

The model session sets the output loads to 0 and reads the parasitics again
before ``write_timing_model``. The tool sets the port loads aside while it
writes, but delays through parasitics read from SPEF keep the load that they
were first calculated with, so on the routed database every output arc
counted the 10 fF twice and came out 21 to 27 ps late. The check found this
on the first routed trial, and with the fix the same outputs agree as above.

The check has been seen to fail on bad inputs, on the clock-tree database of
flow run 13 with placement parasitics and a tolerance of 2 ps:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Model given to the check at SS
     - Result
   * - written from ``constraints/modes/func.sdc``, with driving cells
     - 82 of 82 pairs fail, 4 to 35 ps off
   * - the FF model
     - 81 of 82 pairs fail
   * - the SS model with the setup arcs of ``enq_valid`` removed
     - 2 pairs fail, each found in flat timing alone

No compared path passes a macro, because every port of the block is
registered at its edge. The script would mark such a figure as an estimate,
since the macros have typical-only views.

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Checked in its session
   * - GDS
     - starts with a stream header record, names the cell
       ``hollyford_bls`` and is newer than the database
   * - Abstract
     - read back into a fresh database with the technology LEF alone: its
       size equals the die, its signal pins equal the block's ports, every
       pin lies on its edge and layer (M4 west and east, M5 south) inside the
       outline, VDD and VSS have shapes on M9, and M1 to M9 are obstructed
       over the whole outline
   * - Parasitics
     - read back against the netlist, and every driver that has a load is
       annotated (a driver whose net has no load has nothing to annotate)
   * - Constraints
     - every port delay keeps its ``-reference_pin``, and no line sources a
       file or names a path into the tools, the kit or the file system
   * - Chain map
     - each chain traced from ``scan_in`` through the SI pins, lockup latches
       and any buffers to ``scan_out``, and equal, row for row, to the map
       that the placement stage wrote when it stitched the chains

``views-check`` then reads the views back in a fresh session, as the top
will. It links the logical netlist, reads each mode's SDC against it and
fails on any object that the SDC names and the netlist lacks. It reads the
abstract and the four models, and fails unless every model has the
abstract's signal pins and every delay arc, clock tree paths included, is
faster in the fast model than in the slow one.

Parasitics and constraints
--------------------------

ASAP7 has one set of extraction rules, so the slow and fast SPEF files hold
the same extraction, which one session writes and every timing session
reads. The timing sessions read the SDC after the parasitics, as sign-off
does, because the register that each port budget counts from
(``at_mean_arrival``) is chosen when the SDC is read. The written SDC names
that register as the ``-reference_pin`` of every port delay. It belongs to
this layout and is written again with it. ``write_sdc`` keeps no comments,
so the reason for each exception stands in the project's constraint files
("Hollyford-BLS timing constraints", Exceptions).

On a database that is not routed, the extraction is skipped, the SPEF views
fail, and the model and SDC sessions estimate parasitics from placement and
say so in their logs. This serves only for trials before routing.

Results
-------

On the final database of flow run 18 (release 1.1) ``make views``
built all 16 views and read them back, and every check passed: the abstract
reads back with 194 signal pins (40 west, 111 south, 43 east) and its
supplies on M9; 188 delay arcs of the functional FF model and 202 of the scan
shift FF model are faster than at SS; and each Liberty model agrees with the
flat timing at its ports within 3 ps:

.. list-table::
   :header-rows: 1

   * - Model against flat timing, run 18, routed
     - Pairs
     - Inputs, largest difference
     - Outputs, model less flat
   * - functional, SS
     - 82
     - 0.0 ps
     - -2.1 to -0.9 ps
   * - functional, FF
     - 82
     - 0.0 ps
     - -1.5 to -0.7 ps
   * - scan shift, SS
     - 18
     - 0.0 ps
     - -1.9 to -1.1 ps
   * - scan shift, FF
     - 18
     - 0.0 ps
     - -1.2 to -0.8 ps

These views were written by the views step of run 18's ``make signoff``.
On the final database of flow run 26, with every output compared, the views
step of its own steps passed as well:

.. list-table::
   :header-rows: 1

   * - Model against flat timing, run 26, routed
     - Pairs
     - Inputs, largest difference
     - Outputs, model less flat
   * - functional, SS
     - 196
     - 0.0 ps
     - -2.1 to -0.7 ps
   * - functional, FF
     - 196
     - 0.0 ps
     - -1.4 to -0.5 ps
   * - scan shift, SS
     - 44
     - 0.0 ps
     - -2.2 to -0.7 ps
   * - scan shift, FF
     - 44
     - 0.0 ps
     - -1.4 to -0.6 ps

Run 14's views, from which release 1.0 was made, agreed within 2.4 ps. The table below is from earlier
trials: the first row from run 13's routed database, the others from its
clock-tree database, where the extraction is skipped and the timing sessions
estimate parasitics from placement.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 20 32

   * - Model against flat timing
     - Pairs
     - Inputs, largest difference
     - Outputs, model less flat
     - Latest less shortest clock-to-output
   * - functional, SS, routed
     - 82
     - 0.0 ps
     - -2.4 to -0.9 ps
     - up to 208.1 ps (``deq_ready``)
   * - functional, SS
     - 82
     - 0.0 ps
     - 0.7 to 1.6 ps
     - up to 345.2 ps (``enq_ready``)
   * - functional, SS, from SPEF
     - 82
     - 0.0 ps
     - -0.4 to 0.0 ps
     - up to 345.2 ps (``enq_ready``)
   * - functional, FF
     - 82
     - 0.0 ps
     - 0.4 to 0.8 ps
     - up to 172.6 ps (``enq_ready``)
   * - scan shift, SS
     - 18
     - 0.0 ps
     - 1.0 to 1.9 ps
     - up to 24.9 ps (``scan_out[15]``)
   * - scan shift, FF
     - 18
     - 0.0 ps
     - 0.5 to 0.9 ps
     - up to 15.3 ps (``scan_out[15]``)

The rows after the first are from the clock-tree database. The last column
is how much better hold at the neighbor's flop would look
if the top read the model's late delay for it. ``enq_ready`` is latest through the core reset
synchronizer's release and shortest from its port register. On the same
database ``views-check`` read all four SDC files against the netlist without
a missing object and found 188 delay arcs faster at FF in the functional
models and 202 in the scan shift models, and the chain map traced 10,715
scan flops in 16 chains and one lockup latch, equal to the placement map.

Not checked
-----------

* The Liberty check uses a tolerance of 3 ps; on routed databases the
  outputs have come within 2.4 ps (run 26: 2.2 ps) with the port buffers
  near their pins, and up to 3.3 ps (run 25) without, so a tolerance of 2 ps
  would fail them. The top's own timing must allow for outputs that the
  model gives up to that much early.

* The written SDC files are read against the netlist, but the slack that
  they give was not compared with the slack of the project's own
  constraints.
* The models are compared with flat timing at every output, but at the 17
  sampled inputs only. The other inputs are covered by the pin and
  fast-against-slow checks alone, and no top has timed the block through its
  models.
* Setup and hold in the models are scalars taken with an ideal input edge,
  so a slow edge from the top's driver moves the real figures by an amount
  that the models cannot show. Sign-off times the inputs driven by
  ``BUFx4_ASAP7_75t_R``.
* Both SPEF files hold the one extraction, so no RC corner is modeled.
* The abstract and the GDS have not been placed at a top, checked for DRC
  there or compared with each other, and the powered netlist has not been
  used for LVS outside sign-off.
* The scan capture and MBIST modes have no models. They are timed flat.
