# Hollyford-BLS

Hollyford-BLS keeps the link memory of one switch pipe and audits its buffer
ledger while traffic runs. It holds the next pointers of 8,192 buffer cells in
four SEC-DED protected link banks, the heads, tails and counts of 512 queues in
four descriptor regfiles, and four free stacks, and it walks every list once
a pass to find cross-linked, broken and orphaned cells and to check the 64
admission counters. It is a flat ASAP7 block at 850 MHz with ten SRAM macros,
placed four times on the chip, once per pipe.

![Final layout of flow run 26](runs/26_final_small.jpg)

The design is described in [doc/spec.rst](doc/spec.rst), what the neighbors
see in [doc/interface.rst](doc/interface.rst), how the block is placed at the
chip top in [doc/integration.rst](doc/integration.rst), and the releases in
[doc/release.rst](doc/release.rst).

**Status.** Release 1.1 is the newest release. It is the final database of
flow run 18 ([runs/18_release.rst](runs/18_release.rst)), built from an empty
`build/` by `make gds` at commit `418b344` and `make signoff` at commit
`a46d5b7`, whose stage keys are the same, and it builds from commit
`5ff0ca7`. Its sign-off gave **SIGNOFF PASS** (28 groups passed), all nine
steps of `make signoff` passed, and the release bars run at commit `d2d4c27`
gave `SIGNOFF PASS hollyford_bls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
Design review row R8 (the walker loop) is met. Run 18 is two make calls, not
one, because a whole `make signoff` takes longer than a working session on
the machine that ran it. Release 1.0 (run 14) is described in the same
release note.

**The present RTL.** Since release 1.1 the RTL has these changes:

- 179 clock gates (commit `59c45df`), added on the power record of run 18
  (84.83 mW on the workload).
- Four repairs, each with a bench of its own that fails on the RTL before
  it: allocation takes the fullest free stack also while it takes frees; the
  walkers and reclaim get turns at a busy link bank, so that passes end
  under any command load; a severed queue's tail is no longer marked; and
  reclaim holds back the cells of a free stack whose walk stopped at an
  uncorrectable word.
- Design review V1: a live queue whose enqueue word reads with a parity
  error is flagged, and every later dequeue of it answers ERROR
  (`make parity-live`).
- The pop plan skips a stack being pushed unless it leads every other
  non-empty stack by 64 cells, and plans the pushed stacks again when that
  leaves no stack (`make pop-plan`, `make full-rate`).

The functional and MBIST constraints time the reset-to-handshake bounds, and
both IR checks feed the grid from a bump array at 50 um pitch (17 bumps).

**Flow run 26** ([runs/26_tt_slew_ports.rst](runs/26_tt_slew_ports.rst)) is
the newest layout, of the present RTL. Its sign-off gave **SIGNOFF PASS**
(28 groups), all nine of our own steps pass, and nothing stands in
`signoff/pending`; its figures are under Targets and results. It is not one
`make signoff` from an empty `build/`: its stages up to the skew repair are
run 25's, `make gds` at commit `a138f14` redid the patch to the GDS, the
sign-off command ran at commit `b68bb2f`, started by a dry run of `make
signoff`, and our own steps ran after it with the same arguments; `make gds`
at commit `8411c6e` rebuilt the same final database (identical by MD5). The
run record says how. The release bars were not run on it, so no release 1.2
was made. [runs/README.rst](runs/README.rst) lists every flow run.

## RTL freeze

The RTL was frozen at commit `fd7a02a`. It changed after that at commit
`59c45df`, to add the clock gates on the power record of run 18, at the
merges `a8883f5`, `c607cfd` and `cd1ed9e`, to repair the four faults above,
once more for design review V1, and at merge `9a52f2c` and commit `91ad894`
for the pop plan's lead rule. A change to it needs a reason from a
report, a review or a failing test. At the frozen RTL, 53% utilization gives
this outline, which is now a target. The gated RTL has more cells, so the
floorplan keeps this outline, the largest on the site grid within the
specification's die area of 46,640 um2, and the utilization rises instead
(0.538 at the floorplan of run 26):

| Figure | Value |
|---|---|
| Die width | 176.256 um |
| Die height | 264.600 um |
| die_area_um2 | 46,637 |
| Core | 174.10 x 262.44 um (1.08 um margin) |
| Cells after synthesis | 64,818 |

## Targets and results

Run 26's figures against the targets come from its sign-off command and our
own steps on the same final database
([runs/26_tt_slew_ports.rst](runs/26_tt_slew_ports.rst)); insertion counts
from the block's clock pin:

| Target | Limit | Run 26 | Source |
|---|---|---|---|
| Core clock at SS, routed | 1,176 ps, no negative slack | WNS +2.6 ps in every mode, TNS 0 | `signoff` slack |
| Hold | no negative slack | +5.4 ps | `signoff` slack |
| Slew, load, fanout | 320 ps and the libraries' limits | no pin over a limit | `signoff` electrical |
| Insertion delay, skew | at most 350 ps, 80 ps | 276.4 ps, 66.1 ps at SS; 207.4 ps, 60.7 ps at FF | `make clock-report-final` |
| Clock slew | 60 ps at TT | 55.6 ps at most, every mode | `signoff` clocks |
| Static IR drop | at most 3% | 2.37% (VSS, SS), 2.35% (VSS, FF) at 1.25 times the workload; 1.77% in sign-off's check | `make ir-drop`, `signoff` ir |
| Workload power | target 60 mW | 52.135 mW | `signoff` power |
| Walker loop (design review R8) | 117.6 ps | +189.2 ps at SS | `make walker-loop` |
| Reset to handshake outputs | 1,176 ps | 7 paths within it at SS | `make reset-handshake-final` |
| SLVT share, utilization | 28%, outline 1.5 to 1 | 3.86%; 59.9% on release 1.1's outline | `make vt-share-final`, `make floorplan-final` |
| Scan, four-state reset, MBIST | every chain, no unknown output, all ten macros | 16 chains of 705 to 706 flops; passes; 11 runs pass | own steps |
| Hand-off views | every view read back, Liberty within 3 ps of flat timing | 16 views; every output within 2.2 ps of flat timing (196 functional and 44 scan shift pairs a corner), inputs within 0.0 ps | `make views` |
| Gate-level simulation, coverage, mutants | 24 runs, 90%, 26 of 30 and 14 of 20 | 24 of 24; 98.0% of lines, 95.2% of branches; mutants 28 of 30 and 19 of 20 (90% of each by the locked bench alone) | `signoff` |
| Pass bound, command rate | at most 98,304; at least 0.5 a cycle | 10,919 x 4 = 43,676; 0.5 | `signoff` bench |

The table below is release 1.1's, the newest release.

Every figure is from flow run 18 ([runs/18_release.rst](runs/18_release.rst)),
the run of release 1.1. Sign-off figures come from the `signoff run` of its
`make signoff` (SIGNOFF PASS), recorded in [runs/signoff.csv](runs/signoff.csv),
and own figures from the own steps of the same call, except the walker loop,
which `make walker-loop` read afterwards on the same database.

| Target | Limit | Measured | Source, run 18 |
|---|---|---|---|
| Core clock at SS, routed | 1,176 ps, no negative slack | WNS +21.2 ps (functional, scan capture; +49.7 ps in MBIST), TNS 0 | `signoff` slack |
| Hold at SS, TT and FF | no negative slack | +5.8 ps at FF, +10.9 ps at TT, +15.8 ps at SS (core clock, every mode) | `signoff` slack |
| Slew, load, fanout | 320 ps and the libraries' limits | no pin over a limit at any corner | `signoff` electrical |
| Insertion delay, skew | at most 350 ps, 80 ps, every sink | 311.3 ps, 61.8 ps at SS; 219.7 ps, 54.6 ps at FF (routed) | `make clock-report-final` |
| Port registers from the mean clock arrival | at most 5% of the period, 58.8 ps | 17.1 ps at SS, 10.6 ps at FF (186 registers; mean 282.1 and 196.1 ps) | `signoff` clocks |
| Walker loop (design review R8) | 10% of the period, 117.6 ps | +184.4 ps at SS | `make walker-loop` with sign-off's parasitics |
| Static IR drop | at most 3% at 1.25 x the heaviest load | 1.58% (VSS, SS, 59.6 mW), 1.55% (VSS, FF, 78.9 mW); the workload is the heaviest load. Sign-off's own check at its power: 1.90% (VSS) | `make ir-drop` |
| Pass bound, pass_cycles x walkers_credited | at most 98,304 | 10,919 x 4 = 43,676 (workload); 12,430 x 4 in the run with the longest pass | `signoff` bench |
| Lowest command rate | at least 0.5 a cycle | 0.5000 in every full-rate run, the nearly full case included | `signoff` bench |
| Dequeue latency, uncontended | at most 5 cycles | 4 | `signoff` bench |
| Cells | plan about 53,000, ceiling 106,000 | 64,808 synthesized (64,790 without buffers and ties); 86,217 standard cells in the final database, fillers and decaps left out | `signoff` size, `make vt-share-final` |
| Utilization, outline | 53%, 1.5 to 1 | 58.0% routed; die 176.256 x 264.600 um (1.501) | `make floorplan-final` |
| SLVT share | at most 28% | 3.35% of the cells (fillers left out) | `make vt-share-final` |
| Scan | 16 chains within one flop, shift-simulated | 16 chains of 669 to 670 flops, every one flushed and shifted on the final netlist | `make scan-sim-final` |
| Four-state reset | no control output unknown after each reset | passes on the final netlist | `make reset-xcheck-final` |
| MBIST on the final netlist | all ten macros through the TAP, a seeded fault found in each | passes: a clean run over all ten macros at once, and a stuck bit seeded in each macro in turn reported at its macro and address (11 runs) | `make mbist-netlist` |
| Gate-level simulation | every bench run on both netlists, four starts | 24 of 24, every bench case included | `signoff` gatesim |
| Coverage | 90% of lines and branches | 98.3% of lines, 95.4% of branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 in control logic | `signoff` mutants |
| Hand-off views | every view built from the final database and read back | 16 views; Liberty against flat timing within 3 ps at SS and FF (82 functional and 18 scan shift pairs a corner) | `make views` |

Every timing figure that passes through a macro rests on the macros'
typical-only views and is an estimate.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage and mutants, the flow through placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check, the reset-to-handshake check and the Python tests. `.ci/run` calls it. |
| `make signoff` | Every stage from a clean checkout to GDS, the whole `signoff run` recorded in `runs/signoff.csv` (in the background, 8 jobs), and beside it our own checks on the final database one after another (at most 6 threads each); the last line counts the ten steps. About three hours from an empty `build/` on 15 cores (run 15), and about eight on a machine of half that speed (run 18, in two calls). `make signoff-steps` runs the same steps on stages already built. |
| `make bench` | `signoff` lock, design and bench checks on the RTL. |
| `make synth floorplan pdn tap scan place cts grt route skew patch eco rebuffer final gds` | One flow stage each, keyed on the content of its inputs, under `build/flow/`. The skew repair moves the clock pin of each register gate whose flops come latest to an earlier tree net beside it, reroutes, measures, and keeps the result only if the routed spread falls. The patch splits each wide buffered net whose far loads see more than 300 ps of slew onto copies of its driver, gives a register gate the next cell up where its flops' clock edge at TT exceeds 57 ps on the routed extraction, moves output port buffers nearer their pins, inserts and sizes cells on the routed block and reroutes only the nets that they touch, each detailed route in a session of its own; the ECO then swaps threshold-voltage flavors, which moves no wire; the rebuffer puts a buffer at the driver of each long wire on an SS setup path that still misses and reroutes the nets that it touches, and passes the database on unchanged when none misses. |
| `make views` | Hand-off views of the final database: GDS, LEF, Liberty at SS and FF (functional and scan shift, one session a corner), netlists, SPEF, SDC by mode and the chain map, read back in a fresh session and each model checked against the flat timing at every output and at sampled inputs ([doc/handoff.rst](doc/handoff.rst)). |
| `make clock-report`, `make clock-report-final` | Core insertion delay and skew over every sink, macros included, at SS and FF, after the tree or on the routed block. |
| `make check-floorplan`, `make vt-share` | Floorplan and utilization targets, and the SLVT share against the 28% ceiling. |
| `make reset-xcheck`, `make scan-sim` | Four-state reset check and scan shift simulation of every chain, in Icarus (about three minutes each). |
| `make reset-handshake`, `make reset-handshake-final` | Reset pins to the seven handshake outputs at SS through the synchronizers' clear, with OpenSTA's preset and clear arcs enabled, on the placed or the final database ([doc/constraints.rst](doc/constraints.rst), Reset to handshake outputs). |
| `make pop-plan`, `make full-rate`, `make walker-share`, `make severed-tail`, `make stack-cut`, `make parity-live`, `make sever-neighbor`, `make orphan-word` | Our own benches for cases that the locked bench does not reach, each in Verilator in a few minutes ([doc/verification.rst](doc/verification.rst)). The signoff configuration lists them as extra benches, so its coverage and mutants checks run them too. |
| `make walker-loop` | The walker loop's own setup slack at SS (design review R8) on the final database with sign-off's slow-corner parasitics, against 10% of the period. |
| `make mbist-netlist`, `make ir-drop` | MBIST through the TAP on a netlist with a fault seeded in each macro in turn (about 30 minutes), and static IR drop per rail at 1.25 times the heaviest stated load. |
| `make bump-map` | The block's bump array at 50 um pitch, written from the power grid's M9 straps into `signoff/power_sources.toml`, which both IR checks read. |
| `make picture`, `make congestion` | Layout picture and global-route congestion map. |
| `make cell-census` | Cells of the final database by function (flops, clock gates, clock tree, hold and delay cells, logic, physical) and threshold voltage, and the flops and macro clock pins behind the gates. |
| `make power-groups`, `make power-light` | Sign-off's power by group, kind, macro kind, gates and flops from a signoff output folder; and sign-off's power check alone on the light-traffic latency run (`signoff/hollyford_bls_light.toml`), in its own folder. |
| `make macro-access` | Macro enables a cycle on the RTL workload run, against the accesses its commands and walks need (about 12 minutes, mostly the build). |
| `make enable-profile` | Load-enable activity of every register group and clock gate on the RTL workload run, with the estimated saving of each gate (about four minutes). |
| `make power-estimate` | Power at TT on a tree database with the gates' workload activity, against release 1.1's tree by the same method. |
| `make gate-reset-faults` | Design review row G1: removes the reset term from one gate at a time and runs the benches that must catch it (about ten minutes). |
| `make model` | The two Murphi models (outside CI, about four minutes). |

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur for `make model` (Debian package `rumur`). The ASAP7 platform is read
where the flow installs it (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hollyford_bls` is the top |
| `models/` | Our behavioral models of the two macros, with seeded faults |
| `tb/`, `model/`, `tests/` | Testbench, reference model and log checker, project tests |
| `murphi/` | Protocol and pipeline models |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/`, `scripts/`, `mk/` | Flow stages, the project's own checks and their make targets |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, review table, constraints, test and DFT notes, integration notes, hand-off views and the release note |
| `runs/` | Run table and records |
