# Mariner-TRR

Mariner-TRR is the trajectory-synchronized TDI reference renderer of one sensor tap of a photomask inspector's image ASIC. It takes the 12-bit reference image of a 512-pixel tap as lines on an AXI4-Stream input, builds a 7 x 7 separable smear kernel for every line from the last 256 interferometer records of the stage, and sends the smeared reference to the comparator. It is one flat ASAP7 block on one clock at 1.125 GHz (888 ps, closed at SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout](runs/layout.png)

*Routed layout of run F2, layers M2 to M7 (M2 grey, M3 blue, M4 green, M5 orange, M6 red, M7 violet), drawn by `flow/layout_picture.py` from the GDS. The six line buffers stand in two rows on the west, the trajectory SRAM and the kernel queue east of the keep-out, which is free of M1 to M5 and crossed only on M6 and M7.*

**Status: signed off.** `make signoff` from a clean clone at commit e74e935 ended SIGNOFF PASS (run F2): 28 checks pass, and lock, frozen, antenna, levels, faults and record have nothing to judge there. The lock check compares the limits only inside the project's own tree, where it passes. The project's own checks all pass. The RTL is frozen at commit 61fe126 and the outline at 163.1 x 116.5 um.

## Targets and results

Figures from the sign-off command are marked F2, the full build at the frozen outline of 163.1 x 116.5 um (`make signoff SIGNOFF_FLAGS=--record` in a clean clone, at commit e74e935, described in the F2 run record in `runs/`). Timing, power and IR figures rest on the SRAMs' typical-only views and stated powers, so they are estimates.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 27 ps setup uncertainty, 5% OCV | 888 ps | setup slack +6.3 ps (`func`, SS). The sign-off `slack` check passes in both modes at SS, TT and FF | F2 | e74e935 |
| Hold, 8 ps uncertainty | no violation | +0.8 ps at FF, the worst of `func` and `shift` | F2 | e74e935 |
| Throughput, gapless neighbours | at most 272 cycles a line | 272 (goal passes) | F2 | e74e935 |
| Throughput, 16 idle input cycles a line | recorded | 284.38 | F2 | e74e935 |
| Port budgets, uncertainty, derates, drivers, loads | the locked limits | `sdc`, `constrained` and `exceptions` pass. Port-register skew is 32.2 ps against 44.4 ps, and `clocks` passes | F2 | e74e935 |
| Placed cells | about 50,000 | 56,005 (synthesis 47,781) | F2 | e74e935 |
| Utilization of the free area | 54% | 53.30% on the routed database (7,240.4 of 13,583.2 um2) | F2 | e74e935 |
| Outline | about 1.4:1, fixed at RTL freeze | die 163.1 x 116.5 um, core 158.76 x 112.05 um | F2 | e74e935 |
| SLVT share | at most 28% of cells | 7.78% | F2 | e74e935 |
| Keep-out, 20 x 20 um at 40% / 55% | no cell, no M1 to M5 route | no cell, and no M1 to M5 or V1 to V4 shape in the GDS (`make check-keepout-gds`) | F2 | e74e935 |
| Pin edges | as specified | all on their edges, inside the die, on M4 or M5 | F2 | e74e935 |
| Signal layers | M1 to M7 | none above M7 (`routing` passes with top layer M7) | F2 | e74e935 |
| Static IR drop, 2.5 mW per two-port macro, 3 mW for the 256x64 | 2.5% per rail | 1.57% (11.0 mV) on VDD, 1.10% on VSS | F2 | e74e935 |
| Power on the workload run | recorded | 39.1 mW at TT, of which macros 21.6 mW | F2 | e74e935 |
| DRC and LVS | clean | kit deck 0 violations. `lvs` passes (no device extraction on ASAP7) | F2 | e74e935 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's, a buffer at each port | `electrical` passes, with a buffer at every port | F2 | e74e935 |
| Final netlist against the RTL and the synthesized netlist | equal | `equiv` and `rtl` pass (with `scan_en` = 0). 622 of the 16,575 compare points of `rtl` rest on 20,000 random cycles, not on a proof | F2 | e74e935 |
| Scan | full scan, eight chains, 100 MHz | 5,117 flops in chains of 640 and 639. `make scan-sim` shifts every chain of the final netlist with the described length and polarity | F2 | e74e935 |
| No unknown output after reset (four-state) | none | none (`make xcheck`) | F2 | e74e935 |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 runs pass on the RTL and on both netlists. 100% of lines and branches. 29 of 30 and 19 of 20 mutants caught | F2 | e74e935 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, and the project's own checks pass | F2 | e74e935 |

## What is closed and what is open

Closed:

- Specification, interface and integration notes, review table (DR-01 to DR-22) and reference model, with the test vectors generated from the model.
- RTL of every unit at full size, with the eight macros behind wrappers, frozen at commit 61fe126. The testbench has twelve runs, checked beat for beat against the model, and coverage runs in CI.
- The whole flow from synthesis to GDS and the hand-off views, driven by make with content-hash stages, rebuilt from a clean clone at the frozen outline (F2).
- Sign-off in F2: timing in both modes at SS, TT and FF with extracted parasitics, clocks, electrical with a buffer at every port, IR drop, power, placement, routing, DRC, LVS, the netlist against the RTL and the synthesized netlist, and the project's own checks.

Open:

- The frozen outline (die 163.1 x 116.5 um, 19,001 um2) is held by the project's own floorplan check (`make check-final`) but is not yet a goal in the locked limits.
- The ECO stage cannot yet route a change in useful time. In run E2 the router, started on the routed database, reported 770 M1 and M2 spacing markers after its first pass over the whole block and removed none in the next. It gives the same markers on the unchanged routed database, so they come from the router reading back its own result. The stage therefore repairs only real misses. In F2 it had none to repair and passed the routed database on, with the port nets renamed.
- The placement step that adds output buffers leaves the port's name on the feeding net, which the ECO stage renames (F2a in the F2 record). Moving the rename into that step changes the floorplan stage's hash and rebuilds every stage, so it waits for the next rebuild.
- Setup slack at SS is +6.3 ps and hold at FF +0.8 ps, both thin and both estimates on the SRAMs' typical-only views.

## Building and testing

The test command is `make ci`. It checks that the test vectors match the reference model, runs the model's self-tests and the four-state simulation, runs `signoff run signoff/mariner_trr.toml --only lock,design,bench,coverage,mutants`, takes the block through synthesis, floorplan and placement, holds the placed design to the floorplan and scan targets (and checks that this check fails on two damaged copies), and runs `signoff run --early` on the placed database. `.ci/run` installs the Debian packages it uses and calls it.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a checkpoint under `build/flow/`. A stage reruns when the content of its inputs changes |
| `make check-floorplan` | utilization, keep-out, pin sides, macro places and orientation, line buffer channels, scan chains and routing layers of the placed design |
| `make bench` | the sign-off tool's function checks |
| `make xcheck`, `make scan-sim`, `make own-checks-damaged` | the four-state simulation, the scan shift simulation, and both run on damaged copies, which must fail |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | the back-end stages, to the final database, netlist, parasitics and GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, abstract, Liberty at SS and FF (one session a corner), netlist, SPEF, SDC and the scan chain description (integration notes) |
| `make check-final`, `make check-final-damaged` | the specification's targets that the sign-off command does not measure, on the final database, and the same check on a damaged copy, which must fail |
| `make check-keepout-gds`, `make check-keepout-gds-damaged` | every M1 to M5 and V1 to V4 shape of the GDS against the keep-out, and the same on a copy with one M3 box in it, which must fail |
| `make picture` | the routed layout picture of the GDS (`runs/layout.png` is the F2 one) |
| `make signoff` | everything from a clean checkout to the hand-off views, then the sign-off command's full run beside the project's own checks. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `ECO=skip` (on every make command of a build) passes the routed database on without the ECO stage, as in run F1 |
| `scripts/freeze_outline.tcl` | the 1.4:1 outline that puts a database's standard-cell area at 54% of the free core |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the test vectors from the reference model |

The project needs these tools, which it does not install itself: the `signoff` command (the project's sign-off, whose verdict is the only one that counts), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder, and the flow creates it otherwise.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, reset at the ports, and what happens where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the test plan, the vector cases and the results.
- `doc/integration.rst`: the hand-off views and what a top level needs to know.
- `views/`: the committed abstract, timing views and scan chain description of the recorded run.
- `runs/`: the table of flow runs and a record of each run that decided something.
