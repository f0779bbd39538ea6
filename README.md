# Mariner-TRR

Mariner-TRR is the trajectory-synchronized TDI reference renderer of one sensor tap of a photomask inspector's image ASIC. It takes the 12-bit reference image of a 512-pixel tap as lines on an AXI4-Stream input, builds a 7 x 7 separable smear kernel for every line from the last 256 interferometer records of the stage, and sends the smeared reference to the comparator. It is one flat ASAP7 block on one clock at 1.125 GHz (888 ps, closed at SS, 0.63 V, 100 C), with eight SRAM macros.

![Layout of run F3](runs/layout.png)

*Layout of run F3, drawn by `flow/layout_picture.py` from the final database and DEF (`make picture`): signal routing on M2 to M7 in light tints, supply straps faint, the eight SRAM macros (line buffers LB0 to LB5 in two rows on the west, the trajectory SRAM and the kernel queue east of the keep-out) and the keep-out, which holds no cell and no M1 to M5 shape. `runs/layout_units.png` colours every cell by its unit.*

**Status: signed off, release 1.0.** `make signoff` from a clean clone ended SIGNOFF PASS (run F3): 29 checks pass, the die area goal among them, and lock, frozen, antenna, levels and record have nothing to judge there (lock compares the limits only inside the project's own tree, where it passes). The project's own checks all pass. The RTL is frozen at commit 61fe126 and the outline at 163.1 x 116.5 um. Release 1.0 is this build (section Release 1.0).

## Targets and results

Figures are the sign-off command's in run F3 (`make signoff SIGNOFF_FLAGS=--record` in a clean clone, commit c179562, described in the F3 run record in `runs/`), unless the row names the project's own check. Timing, power and IR rest on the SRAMs' typical-only views and stated powers, so they are estimates.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 27 ps setup uncertainty, 5% OCV | 888 ps | setup slack +6.2 ps (`func`, SS). `slack` passes in both modes at SS, TT and FF | F3 | c179562 |
| Hold, 8 ps uncertainty | no violation | +7.4 ps at FF, the worst of `func` and `shift` | F3 | c179562 |
| Block hold margin for flat timing at the top (specification, section Hold margin) | at least 5 ps at FF in both modes | +7.36 ps in both modes (`make check-hold-margin`), +7.4 ps by the sign-off | F3 | c179562 |
| `scan_en` timed in `shift` | setup and hold met | setup +5.53 ns at SS, hold +14.1 ps at FF (flow's final timing) | F3 | c179562 |
| Throughput, gapless neighbours | at most 272 cycles a line | 272 (goal passes) | F3 | c179562 |
| Throughput, 16 idle input cycles a line | recorded | 284.38 | F3 | c179562 |
| Port budgets, uncertainty, derates, drivers, loads | the locked limits | `sdc`, `constrained` and `exceptions` pass. Port-register skew is 32.4 ps against 44.4 ps, and `clocks` passes | F3 | c179562 |
| Placed cells | about 50,000 | 56,013 (synthesis 47,781) | F3 | c179562 |
| Utilization of the free area | 54% | 53.31% on the routed database (7,241.0 of 13,583.2 um2, `make check-final`) | F3 | c179562 |
| Outline | about 1.4:1, fixed at RTL freeze. Die area 19,000 to 19,002.5 um2 (locked goal) | die 163.1 x 116.5 um (19,001.2 um2, goal passes), core 158.76 x 112.05 um | F3 | c179562 |
| SLVT share | at most 28% of cells | 7.78% | F3 | c179562 |
| Keep-out, 20 x 20 um at 40% / 55% | no cell, no M1 to M5 route | no cell, and no M1 to M5 or V1 to V4 shape in the GDS (`make check-keepout-gds`). The abstract leaves it open (`make check-abstract`) | F3 | c179562 |
| Pin edges | as specified | all on their edges, inside the die, on M4 or M5 | F3 | c179562 |
| Signal layers | M1 to M7 | none above M7 (`routing` passes with top layer M7) | F3 | c179562 |
| Static IR drop, 2.5 mW per two-port macro, 3 mW for the 256x64 | 2.5% per rail | 1.57% (11.0 mV) on VDD, 1.10% on VSS | F3 | c179562 |
| Power on the workload run | recorded | 39.1 mW at TT, of which macros 21.6 mW | F3 | c179562 |
| DRC and LVS | clean | kit deck 0 violations on 41 of 204 windows. `lvs` passes (no device extraction on ASAP7) | F3 | c179562 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's, a buffer at each port | `electrical` passes, with a buffer at every port | F3 | c179562 |
| Final netlist against the RTL and the synthesized netlist | equal | `equiv` and `rtl` pass (with `scan_en` = 0). 622 of the 16,575 compare points of `rtl` rest on 20,000 random cycles, not on a proof | F3 | c179562 |
| Scan | full scan, eight chains, 100 MHz | 5,117 flops in chains of 640 and 639. `make scan-sim` shifts every chain of the final netlist with the described length and polarity | F3 | c179562 |
| No unknown output after reset (four-state) | none | none (`make xcheck`) | F3 | c179562 |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 runs pass on the RTL and on both netlists. 100% of lines and branches. 29 of 30 and 19 of 20 mutants caught | F3 | c179562 |
| Faults planted in the project's own checks | each caught | 5 of 5 (5 more run at a release) | F3 | c179562 |
| Hand-off views | as built | `rebuilt` passes on the abstract, four timing views, two constraint files and the scan chain description | F3 | c179562 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, and the project's own checks pass | F3 | c179562 |
| Release run from a clean clone of the release commit | SIGNOFF PASS with `--release`, nothing open | SIGNOFF PASS, 31 checks (lock, 10 of 10 faults, record within tolerance), hand-off checksums equal to F3's | F4 | 51ed9f6 |

## What is closed and what is open

Closed:

- Specification, interface and integration notes, review tables (DR-01 to DR-22, and RV-01 to RV-09 for the signed-off block) and reference model, with the test vectors generated from the model.
- RTL of every unit at full size, with the eight macros behind wrappers, frozen at commit 61fe126. The testbench has twelve runs, checked beat for beat against the model, and coverage runs in CI.
- The whole flow from synthesis to GDS and the hand-off views, driven by make with content-hash stages, rebuilt from a clean clone (F3).
- `scan_en` is timed as data in `shift`, so shift and capture at 100 MHz are both checked (RV-01).
- The block keeps at least 5 ps of hold slack at FF in both modes on the extracted design (+7.4 ps in F3, RV-03).
- The ECO stage routes its own changes on the routed database. The 770 markers of run E2 came from the clock tree's double-spacing rule, which the stage now drops before its route (run E3). In F3 it added eight hold buffers and routed them to 0 markers in 18.5 minutes (RV-04).
- Hand-off views by mode: an abstract that leaves the keep-out open, Liberty for `func` and `shift` at SS and FF, and self-contained constraints for each mode (RV-01, RV-02, RV-05).
- Sign-off in F3: timing in both modes at SS, TT and FF with extracted parasitics, clocks, electrical, IR drop, power, placement, routing, DRC, LVS, the netlist against the RTL and the synthesized netlist, the die area goal, the faults of the project's own checks, and the project's own checks.

Open:

- Setup slack at SS is +6.2 ps, thin, and both setup and hold are estimates on the SRAMs' typical-only views.
- Top-level wires over the block on M6 and M7 (for the process monitor in the keep-out) are not in the block's parasitics. The integration notes ask the top to keep them few and to time them flat.
- DRC runs on 41 of the 204 windows that the sign-off command draws, LVS traces metal without device extraction, and the kit has no antenna rules.

## Release 1.0

Release 1.0 is commit 51ed9f6, whose hand-off set is the F3 build. Its figures are those of the table above (run F3). `make signoff SIGNOFF_FLAGS=--release` from a clean clone of that commit (run F4) ended SIGNOFF PASS as a release, with lock, all ten faults and the record check passing, every main figure equal to F3's, and the same SHA-256 in all eleven hand-off files. The hand-off set is the GDS, the abstract, Liberty for `func` and `shift` at SS and FF, the netlist, the extracted parasitics, self-contained constraints for each mode and the scan chain description, built by `make views`. The release notes (`doc/release.rst`) list the files with their SHA-256, and the integration notes (`doc/integration.rst`) say how to use them. `make signoff` in a clean clone of the release commit rebuilds every stage, and `make checksums` prints the checksums to compare.

What stays open at the release is the list above: setup +6.2 ps and hold +7.4 ps rest on typical-only SRAM views, top-level wires over the keep-out are outside the block's parasitics, and DRC, LVS and antenna are as far as the kit and the sign-off command reach.

## Building and testing

The test command is `make ci`. It checks that the test vectors match the reference model, runs the model's self-tests and the four-state simulation, runs `signoff run signoff/mariner_trr.toml --only lock,design,bench,coverage,mutants`, takes the block through synthesis, floorplan and placement, holds the placed design to the floorplan and scan targets (and checks that this check fails on two damaged copies), and runs `signoff run --early` on the placed database. `.ci/run` installs the Debian packages it uses and calls it.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a checkpoint under `build/flow/`. A stage reruns when the content of its inputs changes |
| `make check-floorplan` | utilization, keep-out, pin sides, macro places and orientation, line buffer channels, scan chains and routing layers of the placed design |
| `make bench` | the sign-off tool's function checks |
| `make xcheck`, `make scan-sim`, `make own-checks-damaged` | the four-state simulation, the scan shift simulation, and both run on damaged copies, which must fail |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | the back-end stages, to the final database, netlist, parasitics and GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, abstract, Liberty for `func` and `shift` at SS and FF (one session each), netlist, SPEF, self-contained SDC for each mode and the scan chain description (integration notes) |
| `make checksums` | the SHA-256 of every hand-off file, as listed in the release notes |
| `make check-abstract`, `make check-abstract-damaged` | the abstract against the keep-out (open on the implant layers, M1 to M5 and V1 to V4, the block's own shapes on M6 and M7), and the same on a copy with one M3 obstruction in it, which must fail |
| `make check-hold-margin`, `make check-hold-margin-damaged` | hold at FF in both modes on the extracted design against the block's 5 ps sign-off margin, and the same on figures 1 ps under it, which must fail |
| `make keepout-tracks` | signal nets, straps and free tracks above the keep-out on M6 to M9 (integration notes) |
| `make check-final`, `make check-final-damaged` | the specification's targets that the sign-off command does not measure, on the final database, and the same check on a damaged copy, which must fail |
| `make check-keepout-gds`, `make check-keepout-gds-damaged` | every M1 to M5 and V1 to V4 shape of the GDS against the keep-out, and the same on a copy with one M3 box in it, which must fail |
| `make picture` | the layout picture with macros and keep-out, and the picture coloured by unit (`runs/layout.png` and `runs/layout_units.png`) |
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
- `doc/release.rst`: release 1.0, its hand-off files with their checksums, and what stays open.
- `views/`: the committed abstract, timing views, hand-off constraints and scan chain description of the recorded run (F3).
- `runs/`: the table of flow runs and a record of each run that decided something.
