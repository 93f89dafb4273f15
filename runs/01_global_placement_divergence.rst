Run 01: global placement diverged on the mirrored macros
=========================================================

The first pass through the flow used the RTL as it stood, with most units
still port-only (4,159 cells and the ten macros). Synthesis, floorplan, power
grid, taps and the scan swap ran clean. Global placement did not::

   [INFO GPL-0009] Dummy instances:                  5946
   [INFO GPL-0017] Fixed instances area:        19222.214 um^2
        2160 |   0.3804 |  1.790671e+05 |   +0.34% |  1.36e+33 |
        2170 |   0.3819 |  1.796378e+05 |   +0.32% |  2.22e+33 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

Diagnosis
---------

The overflow stalled between 0.36 and 0.43 while the density penalty grew to
1e33, whatever the target density (0.3, 0.62, 0.9), bin grid (32, 64, 256),
initial density penalty or pin density setting. Timing-driven mode, the row
cuts, the halos, the taps and the clock net made no difference. The cells
stood in a column under B1 and B2 and never spread sideways, and the placer
counted 5,946 dummy instances and 3,989 um2 of fixed area beyond the macros.
With the macros removed, or turned to R0, the same netlist converged in 430
iterations with no dummy instances. The macros as ``place_macro`` left them in
R180 and MX were the cause. Setting each macro again at its own lower-left
corner, with the same orientation, gave no dummy instances and convergence in
407 iterations.

Fix
---

The floorplan script sets every macro again at its own location after
``place_macro``, and marks it FIRM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Dummy instances
     - 5,946
     - 0
   * - Fixed area (um2)
     - 19,222
     - 15,292
   * - Final overflow
     - 0.38, diverged
     - 0.0999 at iteration 407
