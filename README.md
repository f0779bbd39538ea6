# Mariner-TRR

Mariner-TRR is the trajectory-synchronized TDI reference renderer of one sensor tap of a photomask inspector's image ASIC. It takes the 12-bit reference image of a 512-pixel tap as lines on an AXI4-Stream input, builds a 7 x 7 separable smear kernel for every line from the last 256 interferometer records of the stage, and sends the smeared reference to the comparator. It is one flat ASAP7 block on one clock at 1.125 GHz (888 ps, closed at SS, 0.63 V, 100 C), with eight SRAM macros.

![Layout of release 1.1 (run F5), with the cells that its ECO added in blue](runs/layout_1_1.png)

*Layout of release 1.1 (run F5), drawn by `flow/layout_picture.py` from the final database and DEF (`make eco-picture`): signal routing on M2 to M7 in light tints, supply straps faint, the eight SRAM macros (line buffers LB0 to LB5 in two rows on the west, the trajectory SRAM and the kernel queue east of the keep-out), the keep-out, which holds no cell and no M1 to M5 shape, and in blue the 178 cells that the ECO of release 1.1 added beside the configuration unit. `runs/layout.png` is release 1.0 (run F3), and `runs/layout_units.png` colours its cells by unit.*

**Status: release 1.1 signed off (runs F5 and F6), release 1.0 signed off (runs F3 and F4).** Release 1.1 adds the LINE_COUNT register as an ECO on release 1.0's finished database. In a clean clone, make rebuilt release 1.0 with its own checksums, applied the ECO, and `make signoff` ran the sign-off command on both releases beside the project's own checks for both, all passing (run F5, built in three make commands as the commits came, with no stage run twice). The release run of the ECO configuration (run F6) ended SIGNOFF PASS with nothing open. The RTL of release 1.0 is frozen at commit 61fe126 and locked. The outline is 163.1 x 116.5 um in both releases.

## Targets and results

Release 1.1 figures are the sign-off command's in run F5 (`make signoff SIGNOFF_FLAGS=--record` in a clean clone, the release stages built at commit 2de0917 and the ECO and sign-off at commit a4ca591, described in the F5 run record in `runs/`), unless the row names the project's own check. Release 1.0's are those of run F3 (commit c179562), which its release run F4 (commit 51ed9f6) repeated exactly. Timing, power and IR rest on the SRAMs' typical-only views and stated powers, so they are estimates.

| Target (specification) | Limit | Release 1.1 | Run, commit | Release 1.0 (F3) |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 27 ps setup uncertainty, 5% OCV | 888 ps | setup slack +6.2 ps (`func`, SS). `slack` passes in both modes at SS, TT and FF | F5, a4ca591 | +6.2 ps |
| Hold, 8 ps uncertainty | no violation | +7.4 ps at FF, the worst of `func` and `shift` | F5, a4ca591 | +7.4 ps |
| Block hold margin for flat timing at the top (specification, section Hold margin) | at least 5 ps at FF in both modes | +7.43 ps in both modes (`make eco-check-hold-margin`) | F5, a4ca591 | +7.36 ps |
| `scan_en` timed in `shift` | setup and hold met | setup +5.53 ns at SS, hold +14.5 ps at FF (flow's final timing) | F5, a4ca591 | +5.53 ns, +14.1 ps |
| Throughput, gapless neighbours | at most 272 cycles a line | 272 (goal passes) | F5, a4ca591 | 272 |
| Throughput, 16 idle input cycles a line | recorded | 284.38 | F5, a4ca591 | 284.38 |
| Port budgets, uncertainty, derates, drivers, loads | the locked limits | `sdc`, `constrained` and `exceptions` pass. Port-register skew is 32.0 ps against 44.4 ps, and `clocks` passes | F5, a4ca591 | 32.4 ps |
| Placed cells | about 50,000 | 56,191 (the synthesis of the patched RTL has 48,181) | F5, a4ca591 | 56,013 (47,781) |
| Utilization of the free area | 54% | 53.48% on the routed database (7,264.6 of 13,583.2 um2, `make eco-check-final`) | F5, a4ca591 | 53.31% |
| Outline | about 1.4:1, fixed at RTL freeze. Die area 19,000 to 19,002.5 um2 (locked goal) | die 163.1 x 116.5 um (19,001.2 um2, goal passes), kept by `frozen` | F5, a4ca591 | the same |
| SLVT share | at most 28% of cells | 7.76% | F5, a4ca591 | 7.78% |
| Keep-out, 20 x 20 um at 40% / 55% | no cell, no M1 to M5 route | no cell, and no M1 to M5 or V1 to V4 shape in the GDS (`make eco-check-keepout-gds`). The abstract leaves it open (`make eco-check-abstract`) | F5, a4ca591 | the same |
| Pin edges | as specified | unchanged: `frozen` keeps ports, pin shapes and pin order | F5, a4ca591 | all on their edges, inside the die, on M4 or M5 |
| Signal layers | M1 to M7 | none above M7 (`routing` passes with top layer M7) | F5, a4ca591 | the same |
| Static IR drop, 2.5 mW per two-port macro, 3 mW for the 256x64 | 2.5% per rail | 1.57% (11.0 mV) | F5, a4ca591 | 1.57% |
| Power on the workload run | recorded | 39.2 mW at TT, of which macros 21.6 mW | F5, a4ca591 | 39.1 mW |
| DRC and LVS | clean | kit deck 0 violations on 41 of 204 windows. `lvs` passes (no device extraction on ASAP7) | F5, a4ca591 | the same |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's, a buffer at each port | `electrical` passes, with a buffer at every port | F5, a4ca591 | the same |
| Final netlist against the RTL and the synthesized netlist | equal | `equiv` (against the synthesis of the patched RTL) and `rtl` (against the patched RTL) pass, with `scan_en` = 0. 622 of the 16,647 compare points of `rtl` rest on 20,000 random cycles, not on a proof | F5, a4ca591 | `equiv` and `rtl` pass |
| ECO kept release 1.0 as placed (`[frozen]`) | ports, pins, pin order, outline and placement kept | `frozen` passes: 178 cells added, none moved, resized or removed, 627 nets rerouted (goals at most 200 and 1,000 pass) | F5, a4ca591 | not an ECO |
| Clock of the new flops (ECO-02) | a leaf of their own, no existing leaf loaded | new sinks at 282 to 286 ps (SS, late), largest change at an existing sink +5.5 ps at SS and +3.6 ps at FF (`make eco-latency`) | F5, a4ca591 | not an ECO |
| Scan | full scan, eight chains, 100 MHz, within one flop (ECO-01) | 5,141 flops in chains of 643 and 642. `make eco-scan-sim` shifts every chain of the final netlist with the described length and polarity | F5, a4ca591 | 5,117 in chains of 640 and 639 |
| No unknown output after reset (four-state) | none | none on the patched RTL (`make eco-xcheck`) | F5, a4ca591 | none |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 runs pass on the patched RTL and on both netlists, with the LINE_COUNT readbacks of ECO-03 to ECO-05. 100% of lines and branches. 29 of 30 and 20 of 20 mutants caught | F5, a4ca591 | 12 runs, 100%, 29 of 30 and 19 of 20 |
| Faults planted in the project's own checks | each caught | 3 of 3 on the ECO database (3 more at a release), and release 1.0's 5 of 5 | F5, a4ca591 | 5 of 5 (5 more at a release) |
| Hand-off views | as built | `rebuilt` passes on the 1.1 abstract, four timing views, two constraint files and the chain description in `views/1.1/` | F5, a4ca591 | the same, in `views/` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for release 1.1 (31 checks, `frozen` and the goals among them) and for release 1.0 (30 checks), and all 24 own checks of both pass | F5, a4ca591 | SIGNOFF PASS, 29 checks |
| Release run | SIGNOFF PASS with `--release`, nothing open | SIGNOFF PASS as a release, 32 checks (lock, 6 of 6 faults, record 16 of 16, `frozen` and the goals among them) | F6, bc4ef8a | SIGNOFF PASS, 31 checks (F4, 51ed9f6) |

## What is closed and what is open

Closed:

- Specification, interface and integration notes, review tables (DR-01 to DR-22, RV-01 to RV-10 for the signed-off block, ECO-01 to ECO-05 for release 1.1) and reference model, with the test vectors generated from the model.
- RTL of every unit at full size, with the eight macros behind wrappers, frozen at commit 61fe126 and locked. The testbench has twelve runs, checked beat for beat against the model, and coverage runs in CI.
- The whole flow from synthesis to GDS and the hand-off views, driven by make with content-hash stages. A clean clone rebuilds release 1.0 with the eleven checksums of its release notes (run F5).
- Release 1.1: LINE_COUNT as patches in `eco/` to a copy of the RTL, model, vectors and testbench, and as a scripted gate-level ECO on release 1.0's finished database (`flow/line_count_eco.tcl`), proven equal to the synthesis of the patched RTL by `equiv`. The ECO keeps release 1.0's outline, pins and placement (`frozen`), hangs the new flops on a clock leaf of their own (ECO-02), keeps the chains within one flop (ECO-01), routes the change to 0 markers and keeps the timing margins.
- `scan_en` is timed as data in `shift`, so shift and capture at 100 MHz are both checked (RV-01).
- The block keeps at least 5 ps of hold slack at FF in both modes on the extracted design (+7.4 ps in both releases, RV-03).
- Hand-off views by mode for both releases: an abstract that leaves the keep-out open, Liberty for `func` and `shift` at SS and FF, and self-contained constraints for each mode (RV-01, RV-02, RV-05).
- Sign-off of both releases in F5: timing in both modes at SS, TT and FF with extracted parasitics, clocks, electrical, IR drop, power, placement, routing, DRC, LVS, the netlist against the RTL and the synthesized netlist, the die area goal, the faults of the project's own checks, and the project's own checks. For release 1.1 also `frozen` and the goals on the size of the change.

Open:

- Setup slack at SS is +6.2 ps, thin, and both setup and hold are estimates on the SRAMs' typical-only views.
- Top-level wires over the block on M6 and M7 (for the process monitor in the keep-out) are not in the block's parasitics. The integration notes ask the top to keep them few and to time them flat.
- DRC runs on 41 of the 204 windows that the sign-off command draws, LVS traces metal without device extraction, and the kit has no antenna rules.
- The four-state run of release 1.1 reads no register back, so a line count without its reset would pass it (the verification notes list this).

## Release 1.1

Release 1.1 is commit a4ca591. It adds the read-only register LINE_COUNT (address 0x05), the index of the trajectory record that a line takes, so that software can check the pairing of the two streams. It was made as an ECO on release 1.0's finished database, and its figures are those of the table above (run F5). The release run of its sign-off configuration (`signoff run signoff/mariner_trr_eco.toml --release`, run F6, at commit bc4ef8a, which adds F5's recorded figures) ended SIGNOFF PASS as a release with 32 checks and nothing open: lock, all six faults, the record of F5's figures, `frozen` and the goals on the size of the change among them. The hand-off set is the same eleven files as release 1.0's, built by `make eco-views` into `build/eco/flow/views/`, with the abstract, timing views, constraints and chain description committed in `views/1.1/`. For the top level the register, the chain lengths and polarities, the timing views and the hand-off constraints change, and the outline, pins and supply stay. The release notes (`doc/release.rst`) list the files with their SHA-256 (`make eco-checksums`), and the integration notes (`doc/integration.rst`, section Release 1.1) say what changes.

## Release 1.0

Release 1.0 is commit 51ed9f6, whose hand-off set is the F3 build. `make signoff SIGNOFF_FLAGS=--release` from a clean clone of that commit (run F4) ended SIGNOFF PASS as a release, with lock, all ten faults and the record check passing, every main figure equal to F3's, and the same SHA-256 in all eleven hand-off files. A clean clone of the current commit rebuilds the same eleven files (run F5). The hand-off set is the GDS, the abstract, Liberty for `func` and `shift` at SS and FF, the netlist, the extracted parasitics, self-contained constraints for each mode and the scan chain description, built by `make views`. The release notes list the files with their SHA-256, and `make checksums` prints them.

What stays open at both releases is the list above: setup +6.2 ps and hold +7.4 ps rest on typical-only SRAM views, top-level wires over the keep-out are outside the block's parasitics, and DRC, LVS and antenna are as far as the kit and the sign-off command reach.

## Building and testing

The test command is `make ci`. It checks that the test vectors match the reference model, runs the model's self-tests and the four-state simulation, runs `signoff run signoff/mariner_trr.toml --only lock,design,bench,coverage,mutants`, takes the block through synthesis, floorplan and placement, holds the placed design to the floorplan and scan targets (and checks that this check fails on two damaged copies), runs `signoff run --early` on the placed database, and then, for release 1.1, builds the patched copy, checks its vectors against the patched model, runs the four-state simulation on the patched RTL and runs `signoff run signoff/mariner_trr_eco.toml --only lock,design,bench,coverage,mutants` (`make eco-ci`). `.ci/run` installs the Debian packages it uses and calls it.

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
| `make eco-source`, `make eco-vectors`, `make eco-xcheck`, `make eco-bench` | release 1.1: the patched copy of the RTL, model, vectors and testbench in `build/eco/src/` (patches in `eco/`), its vectors against its model, its four-state run and the sign-off tool's function checks on it |
| `make eco-synth`, `make eco-layout` | the synthesis of the patched RTL, and the ECO stage (`flow/line_count_eco.tcl`) on release 1.0's finished database, into `build/eco/flow/` |
| `make eco-finish`, `make eco-gds`, `make eco-views`, `make eco-checksums` | the release's finish, GDS and views stages on the ECO database, and the checksums of the 1.1 hand-off set |
| `make eco-scan-sim`, `make eco-check-final`, `make eco-check-keepout-gds`, `make eco-check-hold-margin`, `make eco-check-abstract` (and their `-damaged` forms) | the project's own checks on the ECO database |
| `make eco-latency`, `make eco-picture` | the clock arrival at every register of both releases and its change, and the layout with the added cells marked (`runs/layout_1_1.png`) |
| `make signoff` | everything from a clean checkout to the hand-off views of both releases, then the sign-off command's full run on release 1.0 and on release 1.1 beside the project's own checks for both. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `ECO=skip` (on every make command of a build) passes the routed database on without the release's ECO stage, as in run F1 |
| `scripts/freeze_outline.tcl` | the 1.4:1 outline that puts a database's standard-cell area at 54% of the free core |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the test vectors from the reference model |

The project needs these tools, which it does not install itself: the `signoff` command (the project's sign-off, whose verdict is the only one that counts), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder, and the flow creates it otherwise.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, reset at the ports, and what happens where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the test plan, the vector cases and the results.
- `doc/integration.rst`: the hand-off views and what a top level needs to know.
- `doc/release.rst`: releases 1.1 and 1.0, their hand-off files with their checksums, and what stays open.
- `views/`: the committed abstract, timing views, hand-off constraints and scan chain description of release 1.0 (run F3), and in `views/1.1/` those of release 1.1 (run F5).
- `eco/`: the patches of release 1.1 and the design description of the patched copy.
- `runs/`: the table of flow runs and a record of each run that decided something.
