Hollyford-BLS releases
======================

Each release hands Hollyford-BLS to chip integration as the views of one
final database, built by the flow from the frozen RTL (commit ``fd7a02a``)
and judged by ``signoff``. The newest release comes first.

Release 1.1
-----------

Release 1.1 is made from the final database of flow run 18, built from an
empty ``build/`` by ``make gds`` at commit ``418b344`` and ``make signoff``
at commit ``a46d5b7`` (see the table below). That run's
``signoff run`` gave SIGNOFF PASS, and all nine steps of its
``make signoff`` passed. The run of the release bars on the same database
and checkout (``signoff run signoff/hollyford_bls.toml --release``,
8 jobs) ended with
``SIGNOFF PASS hollyford_bls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

The RTL is the same. Three changes to the flow and the bench make this
release.

* Walker loop margin. Release 1.0 kept the walker loop (a link bank's read
  output to a bank's address) at +94.0 ps at SS, short of the 117.6 ps that
  design review row R8 asks. The flow's repair stages now require the loop
  to end 125 ps before its clock edge (``flow/walker_margin.tcl``, a
  constraint of the flow alone), and the loop keeps +184.4 ps. Sign-off
  keeps the specification's clock.
* Leaf balance. With the margin alone, the routed core skew rose to 80.4 ps
  (flow run 16), over the 80 ps target. The tree stage counted a far leaf's
  input wire against every move and could not delay a leaf that stayed
  early. It now counts a leaf's own delay from its buffer's input and puts a
  buffer in front of such a leaf, and the skew fell to 61.8 ps.
* Bench cases. ``review_stack_order``, ``review_stack_overtake`` and
  ``review_mark_arrival`` catch three mutants in control logic that the
  bench had let through (the stack walker enable of the walk scheduler, a
  bit of a walker's ``above_next`` and the arrival pass in an entry of a
  walker's mark queue). The mutants check now
  catches 26 of 30 in all and 19 of 20 in control logic.

The documents no longer describe clock gates, which the block does not
contain (test mode only passes the reset pins through the core and ring
synchronizers), and ``make signoff`` runs the sign-off command beside the
own checks instead of after them.

The release
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - RTL
     - frozen at commit ``fd7a02a``; ``rtl/`` has not changed since
   * - Flow run
     - 18, on 8 threads: ``build/`` empty, ``make gds`` at commit
       ``418b344``, then ``make signoff`` at commit ``a46d5b7`` on the same
       ``build/``. The commits between change only the bench, documents and
       reports, so every stage key is the same. The second call found every
       stage up to detailed route by its key, redid the patch stage, which
       the end of a working session had cut off in the first call, and built
       the rest.
   * - Sign-off
     - ``signoff run signoff/hollyford_bls.toml`` in ``make signoff``:
       SIGNOFF PASS, 28 groups passed, six not applicable (frozen, antenna,
       rebuilt, levels, faults, record); figures in ``runs/signoff.csv``
   * - Release bars
     - ``signoff run signoff/hollyford_bls.toml --release`` at commit
       ``d2d4c27``, which adds to ``a46d5b7`` only the ``runs/signoff.csv``
       that the sign-off run recorded: ``SIGNOFF PASS hollyford_bls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - Outline
     - 176.256 x 264.600 um (46,637 um2), supplies on M9

Views
~~~~~

The views step of run 18's ``make signoff`` wrote these from run 18's
final database, each in a session of its own, and read them back. How each
is made and checked is in the hand-off document ("Hollyford-BLS hand-off
views"). Views are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - File
     - Bytes
     - Note
   * - ``gds/hollyford_bls.gds``
     - 134,588,394
     - the GDS stage's stream
   * - ``lef/hollyford_bls.lef``
     - 31,358
     - 194 signal pins (40 west, 111 south, 43 east), supplies on M9
   * - ``netlist/hollyford_bls.v``, ``netlist/hollyford_bls_powered.v``
     - 9,651,069; 20,357,695
     - scan-inserted netlist without and with supply pins
   * - ``ss/hollyford_bls_ss.lib``, ``ff/hollyford_bls_ff.lib``
     - 159,316; 158,762
     - functional timing models, one session a corner
   * - ``ss/hollyford_bls_scan_shift_ss.lib``, ``ff/hollyford_bls_scan_shift_ff.lib``
     - 166,815; 166,213
     - scan shift timing models
   * - ``ss/hollyford_bls_ss.spef``, ``ff/hollyford_bls_ff.spef``
     - 176,732,087 each
     - one set of extraction rules serves both corners
   * - ``sdc/func.sdc``, ``sdc/scan_shift.sdc``, ``sdc/scan_capture.sdc``, ``sdc/mbist.sdc``
     - 77,826; 685,932; 78,212; 77,827
     - written by the timer; no ``source`` of any installed file
   * - ``scan/chains.csv``, ``scan/lockups.csv``
     - 518,161; 210
     - 16 chains of 669 to 670 flops, with a generator line

The Liberty check compared each model's arcs with the block's flat timing at
its ports, with the same SDC: 82 pairs in the functional models and 18 in
the scan shift models at each corner, every one within the 3 ps tolerance
(largest difference 2.1 ps, an output at SS). No pair passed through a
macro, so none of these rests on the macros' typical-only views.

Figures
~~~~~~~

The README's targets table gives every target with its figure. The main
ones, from run 18:

* setup at SS +21.2 ps (functional and scan capture), TNS 0; hold +5.8 ps at
  FF, +10.9 ps at TT, +15.8 ps at SS; no pin over a slew, load or fanout
  limit (sign-off);
* core insertion delay 311.3 ps and skew 61.8 ps at SS, 219.7 ps and
  54.6 ps at FF (``make clock-report-final``);
* walker loop +184.4 ps at SS against the 117.6 ps of design review row R8
  (``make walker-loop`` with sign-off's parasitics);
* utilization 58.0%, SLVT share 3.35% (``make floorplan-final``,
  ``make vt-share-final``);
* workload power 84.83 mW (sign-off, at its power corner), of which
  57.21 mW in the macros;
* static IR drop 1.58% at SS and 1.55% at FF on VSS at 1.25 times the
  workload (``make ir-drop``), 1.90% in sign-off's own check;
* pass bound 10,919 x 4 = 43,676 cycles against 98,304 (sign-off bench).

What is not met or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target is met. These points stand:

* Run 18 is two make calls on one ``build/``, not one call from an empty
  ``build/``. The first was cut off by the end of a working session in the
  patch stage, and the second redid that stage whole. A whole call takes
  longer than a session on the machine that ran it (run 18's record).
* Every timing figure through a macro rests on the macros' typical-only
  views, derated, and is an estimate. So are the macro power and the IR
  drop, which use the views' figures and the specification's stated macro
  power.
* The timing models give only the late clock-to-output, so hold on the
  block's outputs must be timed flat at the chip top.
* The IR check's activity comes from RTL simulation at registers and ports,
  and the timer spreads it over the logic. Sign-off's power leaves glitches
  out.
* The mutants check leaves four survivors over all modules and one in
  control logic (``deq_total_parity_error`` of ``bls_cmd``), within its
  bars. Their entries are in "Hollyford-BLS verification".

Release 1.0
-----------

Release 1.0 hands the block to chip integration from the final database of
flow run 14. That run's ``signoff run`` gave SIGNOFF PASS. The run of the release bars (``signoff run signoff/hollyford_bls.toml
--release``, 6 jobs) on the same database and checkout ended with
``SIGNOFF PASS hollyford_bls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

The release
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - RTL
     - frozen at commit ``fd7a02a``; ``rtl/`` has not changed since
   * - Flow run
     - 14, on 8 threads: ``build/`` empty, ``make route`` at commit
       ``fc3f5ae``, then ``make signoff`` at commit ``cfbf247``, whose
       checkout moved to ``a0f2161`` (the open list removed) before its
       sign-off step. Stage keys and results are in the run's record.
   * - Sign-off
     - ``signoff run signoff/hollyford_bls.toml`` in ``make signoff``:
       SIGNOFF PASS, 28 groups passed, six not applicable (frozen,
       antenna, rebuilt, levels, faults, record); figures in
       ``runs/signoff.csv``
   * - Release bars
     - ``signoff run signoff/hollyford_bls.toml --release``: ``SIGNOFF PASS hollyford_bls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - Outline
     - 176.256 x 264.600 um (46,637 um2), supplies on M9

Views
~~~~~

``make views`` writes these from ``build/flow/10_final.odb`` (run 14),
each in a session of its own, and reads them back; how each is made and
checked is in the hand-off document ("Hollyford-BLS hand-off views").
Views are built, not committed. The sizes are those of run 14's views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - File
     - Bytes
     - Note
   * - ``gds/hollyford_bls.gds``
     - 134,453,330
     - the GDS stage's stream
   * - ``lef/hollyford_bls.lef``
     - 31,358
     - 194 signal pins (40 west, 111 south, 43 east), supplies on M9
   * - ``netlist/hollyford_bls.v``, ``netlist/hollyford_bls_powered.v``
     - 9,647,288; 20,352,114
     - scan-inserted netlist without and with supply pins
   * - ``ss/hollyford_bls_ss.lib``, ``ff/hollyford_bls_ff.lib``
     - 159,114; 158,583
     - functional timing models, one session a corner
   * - ``ss/hollyford_bls_scan_shift_ss.lib``, ``ff/hollyford_bls_scan_shift_ff.lib``
     - 166,611; 166,031
     - scan shift timing models
   * - ``ss/hollyford_bls_ss.spef``, ``ff/hollyford_bls_ff.spef``
     - 176,535,022 each
     - one set of extraction rules serves both corners
   * - ``sdc/func.sdc``, ``sdc/scan_shift.sdc``, ``sdc/scan_capture.sdc``, ``sdc/mbist.sdc``
     - 76,940; 685,282; 77,326; 76,941
     - written by the timer; no ``source`` of any installed file
   * - ``scan/chains.csv``, ``scan/lockups.csv``
     - 518,161; 210
     - 16 chains of 669 to 670 flops, with a generator line

The Liberty check compared each model's arcs with the block's flat timing at
its ports, with the same SDC: 82 pairs in the functional models and 18 in
the scan shift models at each corner, every one within the 3 ps tolerance
(largest difference 2.4 ps, on ``ring_irq`` at SS). No pair passed through
a macro, so none of these rests on the macros' typical-only views.

Figures
~~~~~~~

The README's targets table gives every target with its figure, run and
commit. The main ones, from run 14:

* setup at SS +14.5 ps (functional and scan capture), TNS 0; hold +7.5 ps at
  FF, +17.2 ps at TT, +25.6 ps at SS; no pin over a slew, load or fanout
  limit (sign-off);
* core insertion delay 306.6 ps and skew 68.8 ps at SS, 224.3 ps and
  62.6 ps at FF (``make clock-report-final``);
* utilization 58.0%, SLVT share 3.10% (``make floorplan-final``,
  ``make vt-share-final``);
* workload power 84.75 mW (sign-off, at its power corner);
* pass bound 10,919 x 4 = 43,676 cycles against 98,304 (sign-off bench).

What is not met or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The walker loop keeps +94.0 ps at SS, not the 10% of the period (117.6 ps)
  that design review row R8 asks. ``make walker-loop`` fails on it. The
  capturing bank's clock comes 39.0 ps before the launching bank's, most of
  it the on-chip variation derate on the clock paths that the two banks do
  not share (flow run 15's record).
* Every timing figure through a macro rests on the macros' typical-only
  views, derated, and is an estimate.
* Run 14 is two make calls on one ``build/``. Flow run 15, one
  ``make signoff`` at commit ``0300c43`` from an empty ``build/``, built the
  same stages (every key the same) and ended with SIGNOFF PASS and all
  nine steps passed; the figures it recorded equal run 14's. The release
  bars were not run again on run 15.
* The timing models give only the late clock-to-output, so hold on the
  block's outputs must be timed flat at the chip top.
* The IR check's activity comes from RTL simulation at registers and ports,
  and the timer spreads it over the logic.
* The own checks on the final database all pass: clock report, SLVT share,
  floorplan, scan shift, four-state reset, MBIST on the netlist (11 runs),
  IR drop (1.45% at SS and 1.40% at FF on VSS at 1.25 times the workload;
  sign-off's own check read 1.83%) and the views. They ran from run 14's
  checkout beside its ``make signoff``, which runs them again in turn.

Tools read
----------

Both releases were made with these versions.

.. list-table::
   :header-rows: 1

   * - Tool
     - Version, as it reports itself
   * - signoff
     - 1.6d
   * - OpenROAD
     - 26Q2
   * - Yosys
     - 0.69+post (v0.69)
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0 (stable)
   * - KLayout
     - 0.30.8
   * - Python
     - 3.11.7
