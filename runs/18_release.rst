Run 18: the head's flow from an empty build, for release 1.1
============================================================

Run 18 builds the head's flow from an empty ``build/`` on 8 threads, on the
frozen RTL (commit ``fd7a02a``), so that release 1.1 can be made from one
database of the flow that run 17 tried. This record is in progress: the flow
has routed the block and is rerouting the patch's nets, and the ``make signoff`` call and the release
bars run have not started.

How it runs
-----------

The machine of this run builds the flow at about half the speed of the one
that ran runs 15 to 17, so a whole ``make signoff`` from an empty ``build/``
takes about seven hours, more than one working session. We therefore split
it in two calls on one ``build/``. ``make gds`` started at commit ``418b344``
(the test-mode comment of the two scan-mode constraint files), and the
``make signoff`` that follows is to run at the head of that time in the same
checkout, so that every flow stage is found by its key and only the
sign-off steps run. The commits after ``418b344`` change the bench, the
documents and two reports, none of which is a flow stage's input, so the
stage keys are those of the head. Synthesis finished once at ``2166dfe``
with the same key before the floorplan stage was stopped and started again
from an empty folder.

.. image:: 18_routed.jpg
   :width: 45%

The picture is of the routed database before the patch stage
(``flow/picture.tcl`` on ``9_route.odb``).

Stages so far
-------------

The tree, global route and detailed route stages, and the patch's first figures, are exactly run 17's, which was
expected, because none of their inputs changed but the comments of the
scan-mode constraint files.

.. code-block:: text

   cts: 1594 hold buffers added, 0 on the walker loop
   cts: after hold   ss setup WNS     0.0 ps, TNS       0.0 ps, hold WNS  -12.0 ps
   cts: after hold   ff setup WNS   271.1 ps, TNS       0.0 ps, hold WNS  -31.0 ps
   grt: second pass    ss setup WNS    31.6 ps, TNS       0.0 ps, hold WNS   25.8 ps
   grt: second pass    ff setup WNS   306.6 ps, TNS       0.0 ps, hold WNS   15.0 ps
   [INFO DRT-0199]   Number of violations = 38997.
   [INFO DRT-0199]   Number of violations = 8153.
   [INFO DRT-0199]   Number of violations = 7361.
   [INFO DRT-0199]   Number of violations = 359.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   patch: routed   ss setup WNS    20.8 ps, TNS       0.0 ps, hold WNS   14.1 ps
   patch: routed   ff setup WNS   311.3 ps, TNS       0.0 ps, hold WNS    5.6 ps
   patch: 46 cells changed, listed in changes.csv; 32 nets to reroute

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Hold after the tree's repair, SS / FF
     - -12.0 / -31.0 ps
     - -12.0 / -31.0 ps
   * - Hold buffers added at the tree stage
     - 1,594
     - 1,594
   * - Global route, second pass: SS setup, hold SS / FF
     - +31.6, +25.8 / +15.0 ps
     - +31.6, +25.8 / +15.0 ps
   * - Detailed route, violations after each iteration
     - 38,997, 8,153, 7,361, 359, 13, 0
     - 38,997, 8,153, 7,361, 359, 13, 0
   * - Routed and extracted: SS setup, FF hold
     - +20.8, +5.6 ps
     - +20.8, +5.6 ps
   * - Patch: cells changed, nets rerouted
     - 46, 32
     - 46, 32

Stage times in seconds, with a bench, mutants and coverage run of 6 jobs
beside place to global route:

.. code-block:: text

   synth 214, floorplan 30, pdn 103, tap 120, scan 31, place 1,155,
   cts 2,178, grt 5,491, route 4,877

Not yet run
-----------

The patch, the ECO, the final and GDS stages, the
sign-off command with ``--record``, the own steps, the cell census and the
release bars run.
