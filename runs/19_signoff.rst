Run 19: the gated RTL routed and signed off, die area over its limit
===================================================================

Run 19 carries the gated RTL (commit ``59c45df``) and the gated tree stage
(commit ``ca567ad``) from an empty ``build/`` to GDS and through ``make
signoff``. The tree stage is recorded in "Run 19: clock gates, profile and
the gated tree". Its ``make signoff`` ended with::

   SIGNOFF FAIL hollyford_bls (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   6 passed, 4 failed

Sign-off's power check gives **52.67 mW** on the workload, against release
1.1's 84.83 mW, and every check but one passes. The one that fails is the
specification's die area: the floorplan stage sized the outline from the
gated netlist's cell area at 53% utilization, and the die came out at
46,771 um2 against the limit of 46,640 um2 (176.58 x 264.87 um against
release 1.1's 176.256 x 264.600 um). So run 19 is not a release. The
floorplan now holds the die within the limit (commit ``ee4cdfa``), which
gives release 1.1's outline again for the gated netlist, and flow run 20
builds that from an empty ``build/``.

.. image:: 19_final.jpg
   :width: 45%

The picture is of the final database (``make picture-final``).

How it runs
-----------

Run 19 is four make calls on one ``build/``, not the one call from an empty
``build/`` that a release needs:

#. ``make place`` from an empty ``build/`` at 04:33, at a commit before
   ``ca567ad``, built synthesis to placement.
#. ``make gds`` at commit ``ca567ad`` found synthesis to the scan stage by
   their keys, redid placement, whose script that commit had changed (tie
   cells), and built the tree, global route and detailed route. The end of
   the working session cut it off in the patch stage.
#. ``make gds`` at commit ``204d9f6`` found every stage up to detailed
   route by its key, redid the patch stage whole (the stage empties its
   folder first), and built the ECO, final and GDS stages.
#. ``make signoff`` at commit ``ec1eff3`` found every stage by its key and
   ran the sign-off steps.

The commits between ``ca567ad`` and ``ec1eff3`` change tests, documents,
records, the signoff configuration's extra bench and the power scripts,
none of which is an input of a flow stage, so every key from placement on
is the head's.

Stages
------

.. code-block:: text

   cts: 3531 hold buffers added, 0 on the walker loop
   cts: after hold   ss setup WNS    -7.9 ps, TNS     -15.0 ps, hold WNS  -13.2 ps
   cts: after hold   ff setup WNS   239.1 ps, TNS       0.0 ps, hold WNS  -31.6 ps
   [INFO RSZ-0032] Inserted 2361 hold buffers.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   grt: second pass    ss setup WNS    31.4 ps, TNS       0.0 ps, hold WNS   20.7 ps
   grt: second pass    ff setup WNS   293.1 ps, TNS       0.0 ps, hold WNS   15.0 ps
   [INFO DRT-0199]   Number of violations = 38135.
   [INFO DRT-0199]   Number of violations = 8436.
   [INFO DRT-0199]   Number of violations = 7121.
   [INFO DRT-0199]   Number of violations = 391.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   patch: routed   ss setup WNS    19.6 ps, TNS       0.0 ps, hold WNS   16.6 ps
   patch: routed   ff setup WNS   294.8 ps, TNS       0.0 ps, hold WNS   -0.5 ps
   patch: routed 11 pins over the slew, load or fanout limit
   patch: 134 cells changed, listed in changes.csv; 60 nets to reroute
   patch: route round 1 ended with 0 violations on 0 nets, 0 DRC markers
   patch: patched  ss setup WNS    19.4 ps, TNS       0.0 ps, hold WNS   16.5 ps
   patch: patched  ff setup WNS   295.1 ps, TNS       0.0 ps, hold WNS    6.1 ps
   patch: patched 0 pins over the slew, load or fanout limit
   eco: 0 swaps in all, listed in swaps.csv
   final: ss setup WNS    19.4 ps, TNS       0.0 ps, hold WNS   16.5 ps
   final: ff setup WNS   295.1 ps, TNS       0.0 ps, hold WNS    6.1 ps

The patch's reroute met two pins without an access point (DRT-1231, a scan
enable of a write-buffer flop and of an admission-counter flop) and routed
their nets again, as the stage does. Stage times in seconds, on 8 threads:

.. code-block:: text

   synth 208, floorplan 33, pdn 136, tap 137, scan 25, place 1,237,
   cts 3,048, grt 4,857, route 4,311, patch 3,677, eco 482, final 422,
   gds 33 (18,606 s to GDS)
   signoff run: 6,025 s, 8 jobs, beside the own checks

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 952 s
   PASS  crossings    22 of 22 items passed, 1027 s
   PASS  lvs          7 of 7 items passed, 1397 s
   PASS  macros       11 of 11 items passed, 1614 s
   PASS  power        5 of 5 items passed, 3204 s
   PASS  parasitics   3 of 3 items passed, 3364 s
   PASS  electrical   25 of 25 items passed, 3364 s
   PASS  slack        96 of 96 items passed, 3372 s
   PASS  corners      17 of 17 items passed, 3373 s
   PASS  bench        17 of 17 items passed, 3730 s
   PASS  coverage     3 of 3 items passed, 4266 s
   PASS  ir           2 of 2 items passed, 4375 s
   PASS  routing      6 of 6 items passed, 4726 s
   PASS  rtl          6 of 6 items passed, 4727 s
   PASS  exceptions   3 of 3 items passed, 4813 s
   PASS  clocks       44 of 44 items passed, 4815 s
   PASS  constrained  33 of 33 items passed, 4816 s
   PASS  sdc          44 of 44 items passed, 4816 s
   PASS  gatesim      24 of 24 items passed, 4957 s
   PASS  drc          3 of 3 items passed, 5278 s
   PASS  mutants      2 of 2 items passed, 6025 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 46771 (at most 46640)
   SIGNOFF FAIL hollyford_bls (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equivalence check proves the final netlist against the RTL with every
gate in it, and gate-level simulation runs all twelve bench runs on the
synthesized and the final netlist from four starts each. Mutants: 26 of 30
over all modules and 18 of 20 in control logic by the locked bench alone,
which binds at a release (the extra bench ``sever_neighbor_tb`` kills one
more over all modules); the survivors are the ones argued in
"Hollyford-BLS verification". ``--record`` wrote the figures to
``runs/signoff.csv``.

Own checks in the same make call
--------------------------------

.. code-block:: text

   clock core_clk ss: 10630 sinks (16 macro pins), insertion 316.5 ps (u_accounting.g_port[6].diff[9]_reg/CLK), skew 56.4 ps (earliest u_cmd.u_flags.flags[1459]_reg/CLK)
   clock core_clk ss: macros -2.0 to 22.7 ps before the flops' mean of 283.2 ps
   clock core_clk ff: 10630 sinks (16 macro pins), insertion 227.9 ps (u_link_array.g_wbuf[0].g_entry[5].data_q[24]_reg/CLK), skew 50.7 ps (earliest g_bank[0].u_ram.u_macro/clk)
   clock report: PASS, core insertion within 350 ps and skew within 80 ps at SS and FF
   vt: 90125 cells, LVT 72333, RVT 14041, SLVT 3751, SLVT share 4.16% (limit 28%)
   check: outline 176.58 x 264.87 um, 1.500 times as tall as wide
   check: utilization 0.588 (target 0.53)
   check: floorplan PASS
   scan_shift_sim: chains of 670 to 671 flops, 10722 in all
   scan_shift_sim: PASS
   RESET XCHECK PASS: power-up with TCK parked, core, ring and TAP resets
   mbist_netlist: PASS, 11 runs
   ir-drop: FAIL, the activity bench did not build, see build/ir/sim_build.log
   views: check failed, see build/views/logs/check.log
   6 passed, 4 failed

The four failures are the sign-off command, ``make ir-drop``, the views
step and the check for the command's verdict line. Only the first is on the
design:

* The sign-off command failed on the die area above.
* ``make ir-drop``: the RTL activity bench did not compile, because the
  RTL's gates instantiate the kit's ICG cell and the bench lacked the
  behavioral model that the other Verilator benches take. With the model
  added (commit ``ee4cdfa``), ``make ir-drop`` ran again on the same final
  database and passed (below).
* The views step wrote every view, and its read-back check then failed
  because the ``build/`` link was moved to run 20's folder while the step
  ran, so it read a database that was not there. The read-back and the four
  Liberty checks were then run by hand on the written views, with the
  commands of ``mk/views.mk`` (below).
* The verdict line was then read through the moved link, and was not found.

The floorplan check passed, because it did not yet compare the die with the
specification's area. It does now, and fails run 19's final database
(``FAIL: die area 46770.7 um2 is over the specification's 46640 um2``) while
release 1.1's passes.

``make ir-drop`` after the fix, on the same database:

.. code-block:: text

   ir: ff workload   54.1 mW (macros 19.2 mW stated, 15.4 mW in their views)
   ir: ff mbist      45.8 mW (macros 19.2 mW stated, 7.2 mW in their views)
   ir: ff scan       36.1 mW (macros 19.2 mW stated, 7.2 mW in their views)
   ir: ss solved at 1.25 x workload, 52.5 mW
   ir: ss VDD worst drop 12.7 mV, 2.02% of 0.63 V, limit 3.0%: ok
   ir: ss VSS worst drop 6.9 mV, 1.09% of 0.63 V, limit 3.0%: ok
   ir: ff solved at 1.25 x workload, 67.6 mW
   ir: ff VDD worst drop 15.3 mV, 1.99% of 0.77 V, limit 3.0%: ok
   ir: ff VSS worst drop 8.7 mV, 1.13% of 0.77 V, limit 3.0%: ok
   ir: PASS

The workload is still the heaviest of the three stated loads, ahead of
MBIST, which now clocks each macro only on its own accesses. The macros'
views take 15.4 mW at FF on the workload against run 18's 38.0 mW, so the
timer's propagation carries the gates' enables to the macro clock pins; the
drop itself takes the specification's stated macro power, 1.25 times over,
in place of the views' figures, as before. VDD's drop rose from 1.49% to 2.02% at SS while the power fell,
with 18 VDD bumps on the larger outline against run 18's 15. The drop
files (``build/ir/VDD.ss.voltage.csv``) put the worst node at the register
tree's root buffer ``clkbuf_0_core_clk_regs`` (89.8, 94.8 um), a local
peak along one row: 28 cells read more than 1.5%, against none in run 18,
whose worst node was a leaf buffer pair at (111.3, 213.0 um). Why the root
draws more there was not looked into; run 20, on release 1.1's outline,
shows whether it stays.

Views
-----

``flow/views_check.tcl`` read every written view back against the netlist
and passed. The Liberty checks passed for the functional models (82 pairs at
each corner, 0 failed at 3.0 ps) and failed for the scan shift models:

.. code-block:: text

   liberty_check: FAIL scan scan_in[15] has 0 model arcs and 0 flat ones
   liberty_check: FAIL scan scan_out[0] has 0 model arcs and 0 flat ones
   liberty_check: FAIL scan scan_out[15] has 0 model arcs and 0 flat ones
   liberty_check: scan_shift ss, 10 pairs, 3 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: scan_shift ff, 10 pairs, 3 failed at 3.0 ps, 0 through a typical-only macro

The scan shift constraints hold ``scan_en`` at 1, and OpenSTA passes no
rising edge through a clock gate whose test enable is high, so the flops
behind the register gates were untimed, in the model and flat alike, and
these three chains start or end at such a flop. ``scan_en`` drives only the
10,722 scan flops' and the 682 register gates' SE pins, so the views'
scan shift constraints now hold the flops' SE pins at 1 instead of the port.
With that, ``make views-liberty-scan-ss`` and ``views-liberty-scan-ff``
(one thread, each with a fresh extraction) and the two checks again:

.. code-block:: text

   liberty_check: scan      scan_in[15]       setup  core_clk rise rise    -16.8    -16.8      6.8   -0.0          ok
   liberty_check: scan      scan_out[15]      output core_clk rise fall    702.1    703.6    738.8   -1.5    673.5 ok
   liberty_check: scan_shift ss, 18 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro
   liberty_check: scan_shift ff, 18 pairs, 0 failed at 3.0 ps, 0 through a typical-only macro

and the read-back passed with the new models. The mode constraints that the
flow and sign-off read are unchanged; sign-off times the gated flops in
scan shift itself. The integration notes say how a flat scan shift analysis
at the top should hold the scan enable.

``make walker-loop`` on the same database with sign-off's SS parasitics:

.. code-block:: text

   loop: worst walker loop to the bank address, g_bank[1].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_macro/addr_in[4], slack 169.5 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: worst walker loop to the bank gate enable, g_bank[0].u_ram.u_macro/rd_out[1] to g_bank[3].u_ram.u_clock_gate.u_icg/ENA, slack 206.9 ps at SS against 117.6 ps (10% of 1176 ps)
   loop: PASS

``make cell-census`` on the final database:

.. code-block:: text

   census: class           LVT      RVT     SLVT    total
   census: flop          10722        0      108    10830
   census: gate              0        0      698      698
   census: clock             1        0      522      523
   census: hold              0     5917        3     5920
   census: logic         53446     8124     2420    63990
   census: physical     106736    15939     3975   126650
   census: macros 10
   census: behind clock gates, 6044 flops and 16 macro clock pins

The 698 gates are the 16 macro gates and 682 register gates (163 in the RTL
and 519 copies). 6,044 of the 10,830 flops hang directly on a gate's output.
The 5,920 hold cells are those of the tree stage (3,531) and of the two
passes of global route (2,361 and 28). ``make cell-census`` now also counts
what each hold cell drives:

.. code-block:: text

   run 18: census: hold cell loads, flop D 28, flop SI 2188, hold cell 434, logic 218, macro pin 5
   run 19: census: hold cell loads, flop D 75, flop SI 4323, hold cell 1240, logic 390, macro pin 3

So the added hold cells are on the scan shift paths (4,323 ending at a
flop's scan input against 2,188, and most of the cells in strings), as the
tree stage's record found: chain neighbors now often sit behind different
gates. A chain order that keeps a gate's flops together is the change to
try, from placement.

Before and after
----------------

Run 18 is the database of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Workload power, sign-off
     - 84.83 mW
     - 52.67 mW
   * - Macros (views and stated 19.2 mW)
     - 57.21 mW
     - 32.52 mW
   * - Link banks' views (4), regfiles' views (6)
     - 9.72 mW, 28.29 mW
     - 6.68 mW, 6.64 mW
   * - Sequential (flops)
     - 11.56 mW
     - 5.57 mW
   * - Clock tree, of which the gates' cells
     - 9.89 mW, no gates
     - 8.39 mW, 0.68 mW
   * - Combinational
     - 6.17 mW
     - 6.19 mW
   * - Internal, switching, leakage
     - 55.22, 8.98, 1.44 mW
     - 23.98, 8.02, 1.46 mW
   * - Setup at SS: functional and scan capture, MBIST, scan shift
     - +21.2, +49.7, +218.6 ps
     - +19.7, +20.3, +166.6 ps
   * - Hold: FF, TT, SS (every mode)
     - +5.8, +10.9, +15.8 ps
     - +6.2, +13.0, +16.5 ps
   * - Core insertion and skew at SS, every sink
     - 311.3, 61.8 ps
     - 316.5, 56.4 ps
   * - Core insertion and skew at FF
     - 219.7, 54.6 ps
     - 227.9, 50.7 ps
   * - Port registers from the mean arrival (sign-off)
     - 20.3 ps
     - 23.2 ps
   * - Clock pin slew at TT (sign-off, limit 60 ps)
     - 29.0 ps
     - 50.2 ps
   * - Walker loop at SS, to the address (to the gates' enables)
     - +184.4 ps
     - +169.5 ps (+206.9 ps)
   * - Clock gates, flops directly behind them
     - none
     - 698, 6,044 and the 16 macro clock pins
   * - Hold cells (tree, global route)
     - 2,843 (1,594, 1,249)
     - 5,920 (3,531, 2,389)
   * - Standard cells (fillers out), SLVT share
     - 86,217, 3.35%
     - 90,125, 4.16%
   * - Cells synthesized
     - 64,808
     - 65,754
   * - Die, design area (cells and macros)
     - 46,637 um2, 26,506 um2
     - 46,771 um2 (over 46,640), 26,922 um2
   * - Own IR drop at 1.25 x the workload, SS (worst rail)
     - 1.58% (VSS)
     - 2.02% (VDD)
   * - Sign-off's IR drop, worst rail
     - 1.90%
     - 1.75%
   * - Wire
     - 725,953 um
     - 733,607 um

The power falls by 32.17 mW. The macro views take 24.69 mW of it, since a
gated macro clock pin sees an edge only on an access: the regfiles' views
fall from 28.29 to 6.64 mW and the link banks' from 9.72 to 6.68 mW. The
flops take 6.0 mW and the tree 1.5 mW, after the gates' own 0.68 mW, which
sign-off counts in the tree. That is
the power estimate's shape at the tree stage (51.34 mW by its own method).
The macros' views charge a full access energy on every clock edge, where a
compiled memory charges less on an edge without an access, so the macro
saving is an estimate, as is every macro figure.

The gated flops' clock pins see a slower edge than the tree's buffers give,
from the ICGx3 cells that drive up to 20 flops: 50.2 ps at TT against 29.0,
within sign-off's 60 ps.

Light traffic
-------------

Sign-off's power check alone, on the activity of the latency run (single
commands to an otherwise idle block after initialization, 70.1 us), with
``signoff/hollyford_bls_light.toml`` and each run in a folder of its own
(``signoff run signoff/hollyford_bls_light.toml --only power --out DIR``, 4
jobs; on run 18 through ``-D flow`` on that run's flow folder):

.. code-block:: text

   run 18  PASS  power  5 of 5 items passed, 1417 s   figures: power_mw=79.811
   run 19  PASS  power  5 of 5 items passed, 1473 s   figures: power_mw=39.946

.. list-table::
   :header-rows: 1

   * - Latency run (``make power-groups``)
     - Run 18
     - Run 19
   * - Total
     - 79.81 mW
     - 39.95 mW
   * - Macros (views and stated 19.2 mW)
     - 57.12 mW
     - 25.04 mW
   * - Link banks' views, regfiles' views
     - 9.68, 28.24 mW
     - 3.04, 2.79 mW
   * - Sequential (flops)
     - 11.22 mW
     - 5.05 mW
   * - Clock tree, of which the gates' cells
     - 9.89 mW, no gates
     - 8.29 mW, 0.58 mW
   * - Combinational
     - 1.58 mW
     - 1.57 mW

On light traffic the gated block draws half of what release 1.1 drew, and
the macros' views fall from 37.92 to 5.83 mW, since the macro clocks now
follow the accesses. Over half of what is left is the stated macro power
(19.2 mW), which the specification gives as a fixed figure whatever the
traffic, and the tree, which still clocks every ungated flop.

Not checked
-----------

* Run 19 is four make calls on one ``build/``, as described above.
* The die area is over the specification's limit, so the run is not signed
  off and is not a release; run 20 builds the fixed outline.
* The views step of ``make signoff`` failed on the moved link; its checks
  were run by hand afterwards, and the scan shift models were written again
  with the fixed constraints (above).
* Run 19 is not a release, so its release bars run was a trial, to show
  whether any bar of a release fails beside the die area. It ran at commit
  ``a975cbd`` with 6 jobs beside run 20 (``signoff run
  signoff/hollyford_bls.toml --release --out ...``, 7,149 s) and ended with
  ``SIGNOFF FAIL hollyford_bls (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults``,
  the record check passing (20 of 20 figures within its bounds of
  ``runs/signoff.csv``). So the die area is the only bar that run 19
  misses.
* The power figures rest on the macros' typical-only views and the stated
  macro power, and leave glitches out.
