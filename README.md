# Hollyford-BLS

Hollyford-BLS keeps the link memory of one switch pipe and audits its buffer
ledger while traffic runs. It holds the next pointers of 8,192 buffer cells in
four SEC-DED protected link banks, the heads, tails and counts of 512 queues in
four descriptor regfiles, and four free stacks, and it walks every list once
a pass to find cross-linked, broken and orphaned cells and to check the 64
admission counters. It is a flat ASAP7 block at 850 MHz with ten SRAM macros,
placed four times on the chip, once per pipe.

![Placed layout](runs/06_scan_stitched.jpg)

The design is described in [doc/spec.rst](doc/spec.rst) and what the neighbors
see in [doc/interface.rst](doc/interface.rst). The block is **not signed off**:
it has been taken through detailed placement, and the clock tree, routing and
sign-off are the next work.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | 1,176 ps, within 5% (58.8 ps) at first placement | WNS -0.2 ps, TNS -0.2 ps, ideal clocks | flow run 06 |
| Pass bound, pass_cycles x walkers_credited | at most 98,304 | 10,634 x 4 = 42,536 (workload); 16,607 x 4 = 66,428 (hot queue) | bench |
| Lowest command rate | at least 0.5 a cycle | 0.5000 in every full-rate run | bench |
| Dequeue latency, uncontended | at most 5 cycles | 4 | bench |
| Cells | plan about 53,000, ceiling 106,000 | 61,174 synthesized, four walkers | flow run 06 |
| Utilization, outline | 53%, 1.5 to 1 | 52.7% at the floorplan, 57% placed; 172.31 x 259.74 um core | flow run 06 |
| SLVT share | at most 28% | 0.9% of placed cells | flow run 06 |
| Hold at SS and FF | closed | -3.1 ps before the clock tree | flow run 06 |
| Insertion delay, skew | at most 350 ps, 80 ps | no clock tree yet | |
| Static IR drop | at most 3% at 1.25 x the heaviest load | not analyzed yet | |
| Scan | 16 chains within one flop, shift-simulated | 634 and 633 flops, one lockup latch; shift simulation passes on the placed netlist | flow run 05 |
| Four-state reset | no control output unknown after each reset | passes on the placed netlist (Icarus) | flow run 05 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | bench |
| MBIST | all ten macros, fault reporting | passes in the RTL bench with clean and seeded faults | bench |

The bench figures come from the bench's twelve runs on the RTL with four
walkers, as `make mutants` ran them before drawing the mutants. Every
timing figure that passes through a macro rests on the macros' typical-only
views and is an estimate.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with mutants, the flow through placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the Python tests. `.ci/run` calls it. |
| `make bench` | `signoff` lock, design and bench checks on the RTL. |
| `make synth floorplan pdn tap scan place` | One flow stage each, keyed on the content of its inputs, under `build/flow/`. |
| `make check-floorplan` | Holds the placed database and the flow settings to the floorplan targets. |
| `make vt-share` | SLVT share of the placed cells against the 28% ceiling (seen to fail with `VT_LIMIT_PCT=0.5`). |
| `make model` | The two Murphi models (outside CI, about four minutes). |
| `make reset-xcheck`, `make scan-sim` | Four-state reset check and scan shift simulation of every chain, in Icarus on the placed netlist (about three minutes each). |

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
| `flow/`, `scripts/` | Flow stages and the project's own checks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, review table, constraints, test and DFT notes |
| `runs/` | Run table and records |
