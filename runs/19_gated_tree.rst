Run 19: clock gates, profile and the gated tree
===============================================

Run 19 is the first flow run of the gated RTL (commit ``59c45df``): 16 gates
on the macro clock pins and 163 on register groups, chosen from the workload
profile. Its ``build/`` began empty at 04:33 with ``make place`` and went on
with ``make gds`` at commit ``ca567ad`` once the tree stage worked. Before
that, the tree stage was developed on trial databases of the same RTL: a
first placement of an earlier gate set (164 gates, before the snapshot,
marker, mark-queue, scrub and ring-register gates were added) and a second
placement of the final RTL, whose key equals run 19's first placement.

Profile
-------

``make enable-profile`` on release 1.1's RTL counts each group of 8 or more
flops with one load enable, over the workload run (89,178 core cycles, 87,068
after initialization). The saving is the flops' clock-pin energy and 1 fF of
clock wire a flop on each idle cycle, less the gate's own clock pin every
cycle and its output on enabled cycles, from the kit's TT Liberty.

.. code-block:: text

   flops: 11401, 9368 with a load enable, 7654 in 223 groups of 8 or more on one enable
   SDFHx1_ASAP7_75t_L clock pin 1.271 fJ internal with its data steady, 0.492 fF: 1.512 fJ
   Recommended: 216 gates over 7571 flops, net saving 11.76 mW after the gates' own 0.36 mW
   fakeram7_2048x39: 4 clock pins, 1.365 idle pin cycles a core cycle, 2.690 pJ a pin cycle from its Liberty: 3.12 mW
   fakeregfile_128x64: 12 clock pins, 9.427 idle pin cycles a core cycle, 2.690 pJ a pin cycle from its Liberty: 21.55 mW

.. list-table::
   :header-rows: 1

   * - Groups
     - Gates
     - Flops each
     - Enable high after initialization
     - Estimated saving
   * - write-buffer entries
     - 80
     - 49
     - 0.016
     - 6.43 mW
   * - admission counters and rebuilt totals, one gate a port
     - 64
     - 28
     - under 0.01
     - 2.90 mW
   * - mark queues, one a walker
     - 4
     - 60
     - 0.05 to 0.13
     - 0.36 mW
   * - scrub write-back, one a bank
     - 4
     - 50
     - 0.000
     - 0.33 mW
   * - snapshot stages, queue and free-stack responses
     - 4
     - 38 to 68
     - 0.024
     - 0.32 mW
   * - marker's pending word
     - 1
     - 64
     - 0.008
     - 0.11 mW
   * - ring registers (read data, flag log, IRQ_MASK, three counters)
     - 6
     - 8 to 32
     - under 0.002
     - 0.21 mW

These 163 gates carry 10.7 mW of the 11.8 mW. The rest is left ungated: the
command pipeline's stage registers load in 0.44 to 0.46 of cycles, which the
plan leaves ungated, some groups have enables deep in logic that a gate,
which checks its enable ahead of its flops, would make critical (the walker
flags, the free stacks' bottom rows), and the ring node's groups on ring_clk
save 1 to 13 uW each. The macro figures rest on views that charge a full
access on every clock edge, where a compiled memory charges less on a
deselected edge, so they are estimates. On the plan's figures the macro gates
alone would reach 60.1 mW, so the register gates carry the margin.

The tree stage
--------------

A register group's flops follow their bit slices in placement, not their
group: a write-buffer entry's 49 flops lie across its bank's whole buffer.
Five ways of putting the gates into the tree were tried before one served.
All figures are placement estimates at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - What was seen
   * - A. Every gate off the tree while it is built, then hung on the tree
       net whose arrival with the gate's delay fits (one gate per group)
     - the worst entry gate's flops came 167 ps after the planned arrival,
       then 267 ps in the next pass: one ICGx8DC drove 49 flops spread over
       the buffer
   * - B. As A, with a gate copied for each part of at most 20 flops within
       40 um (391 copies)
     - 138 gates found no tree net within 60 um, since a tree built without
       the gated flops leaves their regions bare
   * - C. Gates in the tree as sinks, flops off, then hung by arrival alone
     - gates piled onto a few leaf nets and came up to 235 ps late (508 of
       555 over 20 ps)
   * - D. Gated flops on the tree while it is built, then each gate hung on
       the net that drove the leaf buffer of most of its flops
     - flops from 269 to 398 ps, spread 128 ps: the gates loaded those nets
       with long wires
   * - E. Gates in the tree as sinks, flops off, then the leaf balance moves
       each late gate up a level toward the mean of the flops on buffers
     - spread from 82.4 to 45.8 ps in six passes, flops 303 to 349 ps

Trial E is the stage's method. On that trial the copies' clock pins had been
left unconnected, so about 4,400 flops behind copies had no clock: its spread
covers the other flops only, and its timing figures are not used. The
signoff clock report found the fault (6,436 sinks where 10,630 were due).
Run 19's own tree stage runs with the fix.

Run 19's tree
-------------

.. image:: 19_tree.jpg
   :width: 45%

The tree stage ran in 3,048 s. It copied 519 gates for the 163 register gates
(682 in all: 666 SLVT ICGx3 and 16 ICGx4, three of them sized up for their
edge) and balanced them in six passes.

.. code-block:: text

   cts: gated flops back       core flops 266.1 to 364.7 ps, mean 303.0 ps, spread 98.6 ps
   cts: leaf pass 6, 157 moved core flops 289.6 to 342.5 ps, mean 311.4 ps, spread 52.8 ps
   cts: slowest edge at a gated flop 61.7 ps at SS
   cts: before repair ss setup WNS  -123.1 ps, TNS  -19891.2 ps, hold WNS  -31.8 ps
   cts: after setup  ss setup WNS    -7.0 ps, TNS     -13.1 ps, hold WNS  -31.8 ps
   [INFO RSZ-0046] Found 3450 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1669 hold buffers.
   cts: after hold   ss setup WNS    -7.9 ps, TNS     -15.0 ps, hold WNS  -13.2 ps
   cts: after hold   ff setup WNS   239.1 ps, TNS       0.0 ps, hold WNS  -31.6 ps
   clock core_clk ss: 10630 sinks (16 macro pins), insertion 306.8 ps (u_link_array.g_wbuf[2].g_entry[5].data_q[17]_reg/CLK), skew 45.1 ps (earliest u_link_array.scrub_valid_q[0]_reg/CLK)
   clock core_clk ff: 10630 sinks (16 macro pins), insertion 219.6 ps (u_link_array.g_wbuf[2].g_entry[3].row_q[4]_reg/CLK), skew 43.2 ps (earliest g_bank[0].u_ram.u_macro/clk)
   clock core_clk ss: macros 3.6 to 19.7 ps before the flops' mean of 283.2 ps
   probe: walker loop to address slack 127.380554 g_bank[1].u_ram.u_macro/addr_in[2]
   probe: walker loop to enable slack 142.930328 g_bank[3].u_ram.u_clock_gate.u_icg/ENA
   probe: enable slack 1.942557 gate_clone_333/ENA

The clock report is ``scripts/clock_report.tcl`` on the tree database with
placement estimates; the probe lines come from a short session of our own on
the same database (SS, functional constraints without the flow's walker
margin), which is not committed. The 1,669 hold insertions put 3,531 BUFx2
cells into the netlist, against 1,594 in run 18, because the fast corner's
misses went deeper (-49.4 ps against -38.7 ps) and more than twice as many
endpoints missed, nearly all scan inputs. Scan neighbors now often sit behind
different gates, whose flops the balance leaves up to 12 ps apart, so the
short shift paths see more local skew. A chain order that keeps a gate's
flops together would remove most of it, and is the next change to try.

.. list-table::
   :header-rows: 1

   * - At the tree stage (placement estimates, SS unless named)
     - Run 18
     - Run 19
   * - Core flops after the balance, spread
     - 287.8 to 340.8 ps, 53.0 ps
     - 289.6 to 342.5 ps, 52.8 ps
   * - Insertion and skew over every sink (clock report)
     - not run at this stage
     - 306.8 ps, 45.1 ps (FF 219.6 ps, 43.2 ps)
   * - Walker loop to the bank address, tree log, against the flow's 125 ps
       margin
     - +8.1 ps
     - +1.8 ps
   * - Walker loop to the bank address, alone (probe)
     - not run
     - 127.4 ps
   * - Walker loop to the bank gates' enables
     - no gates
     - 142.9 ps
   * - Worst gate enable slack
     - no gates
     - +1.9 ps
   * - Setup after the tree's repair, SS
     - -0.1 ps
     - -7.9 ps
   * - Hold after the tree's repair, SS / FF
     - -12.0 / -31.0 ps
     - -13.2 / -31.6 ps
   * - Hold cells added at the tree stage
     - 1,594
     - 3,531 (1,669 insertions)

The walker loop loses 6.3 ps at the bank address against run 18's tree (the
tree logs' slack against the flow's margin), well inside the 40 to 55 ps that
the plan budgets, and its end at the gates' enables keeps 15 ps more than its
end at the address. The worst setup paths
after the tree are the dequeue path from a bank into a descriptor regfile's
write data, as at placement (-57.2 ps there, against -9.8 ps in run 18), and
global routing repairs setup again.

Power at the tree stage
-----------------------

``make power-estimate`` reads run 19's tree database and run 18's at TT,
gives every gate the workload activity of its enable from the enable
profile, and every data net one activity, 0.055 transitions a cycle (the mean
over the data nets in sign-off's workload simulation of release 1.1). The
absolute figures rest on that default, so the difference is the figure to
use.

.. code-block:: text

   estimate: 698 clock gates, 179 by name from the profile and 519 copies by their enable, driving 16 macro clock pins
   estimate: mW              baseline  estimate  difference
   estimate: clock               9.98      8.55       -1.43
   estimate: sequential         11.71      6.15       -5.56
   estimate: combinational       4.19      4.22       +0.04
   estimate: macro views        37.90     13.21      -24.69
   estimate: stated macro       19.20     19.20       +0.00
   estimate: total              82.99     51.34      -31.65
   estimate: baseline 82.99 mW against sign-off's 84.83 mW for release 1.1 (-2.2%)

Taken off sign-off's 84.83 mW, the difference points to about 53 mW on the
workload, under the 60 mW target. The macro views' saving rests on views that
charge a full access on every clock edge, so it is an estimate, and sign-off's
power check on the final database is the figure that counts. The clock
group falls least, by 1.43 mW: the tree still drives every ungated flop and
the 698 gates' clock pins every cycle.

Checks on the gated netlist before routing
------------------------------------------

On the first placement of the final RTL (the same stage key as run 19's first
placement, before the tie cells were added), through ``-D flow`` on a folder
that links its placed netlist and database as the final ones:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 53 s
   PASS  crossings    22 of 22 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  rtl          6 of 6 items passed, 300 s
   RESET XCHECK PASS: power-up with TCK parked, core, ring and TAP resets

So sign-off proves every gate as an enable against the RTL, and the
four-state reset check passes with the gates in the netlist. MBIST through
the TAP on the same placed netlist, with every macro clock behind its gate,
passes all 11 runs (``scripts/mbist_netlist.py``: a clean run over the ten
macros and a seeded stuck bit in each, found at its macro and address).

On run 19's own placement, ``make scan-sim`` passes (16 chains of 670 to 671
flops, every chain flushed and shifted, gated flops included; only the one
lockup latch from ring_clk to core_clk, none at a gate), ``make ci-flow``
passes, and ``make early``
(``signoff run --early`` on the placed database) passes lock, placement,
exceptions, sdc and constrained. No input port lies in the fan-in of any of
the 179 gate enables (a short session of ours on the placed database, with
the functional constraints), so the port exceptions of the reset and scan
constraints reach no enable path, and every enable is launched and captured
on core_clk.

Not run
-------

Global routing and the later stages were still running when this record was
written, so nothing routed is judged here. Gate-level simulation, the scan
shift simulation with gated flops, IR drop, the views and sign-off's power
check are for the final database, where the gates' copies also stand
(they are made at the tree stage, so the placed netlist has none). The hold cells at the tree stage are more
than double run 18's, with the chain order as the cause named above.

The routed stages and the sign-off of this run are recorded in "Run 19: the
gated RTL routed and signed off, die area over its limit".
