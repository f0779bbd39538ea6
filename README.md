# Mariner-TRR

Mariner-TRR is the trajectory-synchronized TDI reference renderer of one sensor tap of a photomask inspector's image ASIC. It takes the 12-bit reference image of a 512-pixel tap as lines on an AXI4-Stream input, builds a 7 x 7 separable smear kernel for every line from the last 256 interferometer records of the stage, and sends the smeared reference to the comparator. It is one flat ASAP7 block on one clock at 1.125 GHz (888 ps, closed at SS, 0.63 V, 100 C), with eight SRAM macros.

![Layout of release 1.3 (run H2)](runs/layout_1_3.png)

*Layout of release 1.3 (run H2), drawn by `flow/layout_picture.py` from the final database and DEF (`make picture`): signal routing on M2 to M7 in light tints, supply straps faint, the eight SRAM macros (line buffers LB0 to LB5 in two rows on the west, the trajectory SRAM and the kernel queue east of the keep-out) and the keep-out, which holds no cell, no M1 to M5 shape and no signal wire on M6 or M7. `runs/layout_1_2.png` is release 1.2 (run G1), `runs/layout_1_1.png` release 1.1 (run F5) and `runs/layout.png` release 1.0 (run F3).*

**Release 1.3 (run H2) ends SIGNOFF OPEN and is not signed off.** Its south pins are one M5 track wide (rule M5.W.3), the router keeps the kit's spacing at short edges, the ECO stage mends the clock pins that failed the first pass, and the own deck for short edges finds no marker on the whole layout. 30 checks pass, `clocks` among them. `routing` is open on one router marker, an M3 wire 16 nm from the keep-out's obstruction, and the own full-window run of the kit's deck fails on 13 rules that the stock design it is calibrated on does not break (`signoff/pending`, `runs/h2_release_1_3.rst`). **Status of release 1.2: signed off (run G1), signed off as a release (run G2) and rebuilt by one `make signoff` from a clean clone of its commit with every figure and checksum repeated (run G3), with every goal, `[frozen]` and all 15 own checks passing. The bench after release 1.2 (commit 09969b6) passes on the RTL and both netlists (run G4) and passes the release bars on G3's build with 13 of 13 faults caught (run G5). Release 1.1 rebuilt by one command and signed off again (run F7). Release 1.0 signed off (runs F3 and F4).** Release 1.2 is a new implementation of release 1.1 from synthesis: the block's own power on the workload falls from 17.53 to 14.96 mW, the cell area from 7,264.6 to 7,026.7 um2 and the hold cells from 3,256 to 920, with release 1.1's function, outline, pins and macro places. Its design and views are unchanged since; commit 09969b6 adds checks only. The outline is 163.1 x 116.5 um in every release.

## Targets and results

### Release 1.3

Release 1.3's figures are the sign-off command's in run H2 (`make signoff SIGNOFF_FLAGS=--record` on the build of commit ebad8cf, with the views, the open items and the recorded figures committed after it), unless the row names the project's own check. They rest on the SRAMs' typical-only views and stated powers, so timing, power and IR are estimates. The release 1.2 column is run G1's.

| Target (specification) | Limit | Release 1.3 (H2, ebad8cf) | Release 1.2 (G1) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass, `routing` open on one marker (below) | SIGNOFF PASS |
| South pins `clk`, `rst_n`, `scan_en` | no M5 width an even multiple of 24 nm (M5.W.3) | 24 nm wide, 0.4 um long, on the nearest M5 track; `frozen` passes with the three pins under `except` | 48 nm wide |
| Spacing at short edges, M1 to M3 (S.1 to S.5), tips on adjacent M5 and M7 tracks (S.3) | no marker on the whole layout | 0 markers (`make check-short-edges`) | not measured (83 M1.S.2 markers in run H1) |
| Kit's deck | no marker | `drc` passes on its 41 of 204 windows. On all 204 windows (`make check-kit-deck`) 13 rules have markers that the stock gcd design does not break, all but ACTIVE.LUP.1 also in the sign-off's own windows, where it counts them as stock (open) | 41 windows pass |
| Router markers | none | 1, M3 spacing to the keep-out's obstruction at (63.73, 54.07) um (open) | 0 |
| Clock-pin slew at TT, port-register skew | 60 ps, 44.4 ps | 38.9 ps, 30.5 ps (`func`, SS), `clocks` passes | 38.6 ps, 37.1 ps |
| Setup at SS, hold at FF | met | +8.4 ps (`func`), +7.4 ps (both modes) | +17.8 ps, +7.0 ps |
| Block's own power on the workload at TT | at most 15.8 mW (goal) | 14.949 mW, goals 7 of 7 pass | 14.958 mW |
| Cell area, placed cells | at most 7,264.6 um2 (goal) | 7,004.3 um2, 53,281 cells | 7,026.7 um2, 53,474 |
| Static IR drop | 2.5% per rail | 1.55% VDD, 1.95% VSS | 1.55%, 2.31% |
| Faults of the own checks | each caught | 7 of 7 | 7 of 7 |

### Release 1.2

Release 1.2 is a new implementation of release 1.1 from synthesis, for power and area, with release 1.1's function, register map, ports, pin shapes, pin order, outline, macro places, clock, modes and port budgets. Its figures are the sign-off command's in run G1 (`make signoff SIGNOFF_FLAGS=--record` on the build of commit 2729b9b, signed off at commit 53c6b37, whose only change is the committed views), unless the row names the project's own check. Run G3, one `make signoff` in a clean clone of the release commit 2980bd3, gave every one of them again, and `record` found all 18 recorded figures equal. Release 1.1's are those of run F7, the rebuild of commit ac842db by one command, which repeated run F5's figures. Timing, power and IR rest on the SRAMs' typical-only views and stated powers, so they are estimates.

| Target (specification) | Limit | Release 1.2 | Run, commit | Release 1.1 (F7, ac842db) |
|---|---|---|---|---|
| Block's own power on the workload run at TT (`power_mw - macro_power_mw`, locked workload and vectors) | at most 15.8 mW (goal, 10% under release 1.1) | 14.958 mW, goal passes (-14.7%) | G1, 53c6b37; G3, 2980bd3 | 17.529 mW |
| SRAM power figure (`macro_power_mw`) | within 1% of release 1.1's (goal) | 21.626 mW, goal passes | G1, 53c6b37; G3, 2980bd3 | 21.625 mW |
| Cell area (`cell_area_um2`) | at most 7,264.6 um2 (goal) | 7,026.7 um2, goal passes (53,474 cells) | G1, 53c6b37; G3, 2980bd3 | 7,264.6 um2 (56,191 cells) |
| Hold buffers and delay cells (`make check-hold-cells`, one script on both databases) | at most half of release 1.1's (1,628) | 920 (876 delay cells, 44 buffers) | G1, 53c6b37; G3, 2980bd3 | 3,256 |
| Clock at SS, 0.63 V, 100 C, 27 ps setup uncertainty, 5% OCV | 888 ps | setup slack +17.8 ps (`func`, SS). `slack` passes in both modes at SS, TT and FF | G1, 53c6b37; G3, 2980bd3 | +6.2 ps |
| Hold, 8 ps uncertainty | no violation | +7.0 ps at FF, the worst of `func` and `shift` | G1, 53c6b37; G3, 2980bd3 | +7.4 ps |
| Block hold margin for flat timing at the top (specification, section Hold margin) | at least 5 ps at FF in both modes | +7.03 ps in both modes (`make check-hold-margin`) | G1, 53c6b37; G3, 2980bd3 | +7.43 ps |
| `scan_en` timed in `shift` | setup and hold met | setup +5.53 ns at SS, hold +15.8 ps at FF (flow's final timing) | G1, 53c6b37; G3, 2980bd3 | +5.53 ns, +14.5 ps |
| Clock-pin slew, port-register skew | 60 ps at TT, 44.4 ps | 38.6 ps, 37.1 ps (`func`, SS), `clocks` passes | G1, 53c6b37; G3, 2980bd3 | 54.3 ps, 32.0 ps |
| Clock latency and skew | reported | mean arrival 284.2 ps at SS (156.9 at FF), skew 99.7 ps | G1, 53c6b37; G3, 2980bd3 | 241.4 ps (140.6), 54.3 ps |
| Throughput, gapless neighbours | at most 272 cycles a line | 272 (goal passes) | G1, 53c6b37; G3, 2980bd3 | 272 |
| Throughput, 16 idle input cycles a line | recorded | 284.38 | G1, 53c6b37; G3, 2980bd3 | 284.38 |
| Port budgets, uncertainty, derates, drivers, loads | the locked limits | `sdc`, `constrained` and `exceptions` pass | G1, 53c6b37; G3, 2980bd3 | the same |
| Placed cells | about 50,000 | 53,474 (synthesis 47,501) | G1, 53c6b37; G3, 2980bd3 | 56,191 (48,181) |
| Utilization of the free area | 54% at RTL freeze, reported since | 51.73% (`make check-final`) | G1, 53c6b37; G3, 2980bd3 | 53.48% |
| Outline, ports, pins, pin order, macro places | release 1.1's (`[frozen]`) | `frozen` passes against release 1.1's die, rows, macros and pins (5 of 5), die 163.1 x 116.5 um (goal passes) | G1, 53c6b37; G3, 2980bd3 | release 1.0's |
| SLVT share | at most 28% of cells | 9.24% | G1, 53c6b37; G3, 2980bd3 | 7.76% |
| Keep-out, 20 x 20 um at 40% / 55% | no cell, no M1 to M5 route | no cell, and no M1 to M5 or V1 to V4 shape in the GDS (`make check-keepout-gds`). The abstract leaves it open (`make check-abstract`) | G1, 53c6b37; G3, 2980bd3 | the same |
| M6 and M7 tracks over the keep-out | every track free in release 1.1 stays free | all 260 and 258 still free (`make check-keepout-tracks`), 265 and 273 of 313 free, no block signal over the box | G1, 53c6b37; G3, 2980bd3 | 260 and 258 free |
| Signal layers | M1 to M7 | none above M7 (`routing` passes with top layer M7) | G1, 53c6b37; G3, 2980bd3 | the same |
| Static IR drop, 2.5 mW per two-port macro, 3 mW for the 256x64 | 2.5% per rail | 1.55% VDD, 2.31% VSS | G1, 53c6b37; G3, 2980bd3 | 1.57%, 1.10% |
| Power on the workload run | recorded | 36.58 mW at TT, of which SRAMs 21.63 mW | G1, 53c6b37; G3, 2980bd3 | 39.15 mW |
| DRC and LVS | clean | kit deck 0 violations on 41 of 204 windows. `lvs` passes (no device extraction on ASAP7) | G1, 53c6b37; G3, 2980bd3 | the same |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's, a buffer at each port | `electrical` passes, with a buffer at every port | G1, 53c6b37; G3, 2980bd3 | the same |
| Final netlist against the RTL and the synthesized netlist | equal | `equiv` and `rtl` pass, with `scan_en` = 0. 623 of the 16,641 compare points of `rtl` rest on 20,000 random cycles, not on a proof | G1, 53c6b37; G3, 2980bd3 | the same, 622 points |
| Scan | full scan, eight chains, 100 MHz, within one flop | 5,139 flops in chains of 643 and 642, 96.9% of scan links on one clock net at placement. `make scan-sim` shifts every chain of the final netlist with the described length and polarity, and unloads the 216 configuration flops after a functional reset with their reset values | G1, 53c6b37; reset unload G4, 09969b6 on G3's database | 5,141 in chains of 643 and 642 |
| No unknown output after reset (four-state) | none | none, with every register read back after power-up and after a reset in mid-line (`make xcheck`), and three damaged copies caught, the line count without reset among them | 09969b6, CI | none (pixel beats only) |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 runs pass on the RTL and on both netlists (24 of 24 gate-level runs). 100% of lines and branches. 29 of 30 and 19 of 20 mutants caught. The three survivors are equivalent by reasoning (verification notes), and in G3 the command left mutant 109 a survivor (18 of 20) | G4, 09969b6 on G3's netlists | 12 runs, 100%, 29 of 30 and 20 of 20 |
| Faults planted in the project's own checks | each caught | 7 of 7 at sign-off, and all own damaged runs fail for their reason. 13 of 13 in the release bars with the improved bench, the line count without reset among them | G1, 53c6b37; G3, 2980bd3; G5, 09969b6 | 3 of 3 and 5 of 5 |
| Hand-off views | as built | `rebuilt` passes on the abstract, four timing views, two constraint files and the chain description in `views/1.2/` | G1, 53c6b37; G3, 2980bd3 | `views/1.1/` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (`frozen`, goals and faults among them), 32 with `record` in G3, and all 15 own checks pass | G1, 53c6b37; G3, 2980bd3 | SIGNOFF PASS (F7) |
| Release run | SIGNOFF PASS with `--release`, nothing open | SIGNOFF PASS as a release, 32 checks (lock, 12 of 12 faults, record 18 of 18, `frozen` and the goals among them). The same bars with the improved bench on G3's build: SIGNOFF PASS, 13 of 13 faults | G2, 2980bd3; G5, 09969b6 | SIGNOFF PASS (F6) |

### Power by group

The block's own power on the workload run at TT, from the sign-off's per-instance power (`make breakdown`).

| Group (TT, workload) | Release 1.2 (G1) | Release 1.1 (F7) |
|---|---|---|
| Clock buffers | 3.953 mW (812) | 5.573 mW (748) |
| Dummy loads on the clock tree | 0 | 0.366 mW (384) |
| Clock gates | 0.196 mW (141) | 0.187 mW (129) |
| Register clock pins | 4.067 mW | 4.495 mW |
| Registers, data and leakage | 1.535 mW | 1.523 mW |
| Hold buffers and delay cells | 0.158 mW (920) | 0.384 mW (3,256) |
| Port buffers | 0.038 mW | 0.040 mW |
| Other repair buffers | 2.000 mW | 2.037 mW |
| Combinational logic | 3.011 mW | 2.924 mW |
| Block's own power | 14.958 mW | 17.529 mW |
| Sign-off's groups: clock, sequential, combinational | 4.149, 5.601, 5.208 mW | 6.126, 6.018, 5.385 mW |
| Sign-off's internal, switching, leakage (SRAMs included) | 9.181, 5.769, 1.135 mW | 11.391, 6.138, 1.125 mW |

## What is closed and what is open

Closed:

- Release 1.3 (run H2): the south pins one M5 track wide (M5.W.3), an own deck for spacing at short edges on M1 to M3 and tips on adjacent M5 and M7 tracks with no marker on the whole layout, and the clock-pin slew and port-register skew of the first pass mended in the ECO stage (`clocks` passes, 38.9 ps and 30.5 ps). The hold buffers' nets have names of their own, so every netlist check passes again.
- Specification, interface and integration notes, review tables (DR-01 to DR-22, RV-01 to RV-12 and RV-15, ECO-01 to ECO-05 and PWR-01 to PWR-08) and reference model, with the test vectors generated from the model. The main line carries release 1.1's function. The specification's limits are locked.
- RTL of every unit at full size, with the eight macros behind wrappers. The configuration registers and the command word now load through clock gates. The testbench has twelve runs, checked beat for beat against the model.
- The whole flow from synthesis to GDS and the hand-off views, driven by make with content-hash stages, with the global route as a stage of its own where changes are judged.
- Release 1.2: the block's own power cut from 17.53 to 14.96 mW, the cell area from 7,264.6 to 7,026.7 um2 and the hold cells from 3,256 to 920, with release 1.1's outline, ports, pins, pin order and macro places held by `frozen`, every M6 and M7 track that release 1.1 leaves free over the keep-out still free, and the timing margins kept (run G1). The levers came from the breakdown of release 1.1: a clock tree built for power, scan chains stitched from the clock-gate groups, hold repair with delay cells before detailed routing, and clock gating of the configuration registers. Downsizing was tried and not taken (run C2).
- Release 1.1 rebuilt by one `make signoff` in a clean clone of its commit, with both releases signing off and all 22 hand-off checksums equal to the release notes (run F7, RV-11).
- Release 1.2 rebuilt by one `make signoff` in a clean clone of commit 2980bd3 beside the lock: SIGNOFF PASS with 32 checks, all 18 recorded figures and all 11 hand-off checksums equal, and all 15 own checks passing, in 3 h 45 min (run G3, RV-12). Its build is kept as the reference database of the next implementation.
- The bench after release 1.2 (commit 09969b6, RV-15). The four-state run reads every register back after power-up and after a reset in mid-line, and fails on a copy whose line count has lost its reset (also a release fault). The scan shift simulation unloads the configuration registers after a functional reset against their reset values, which holds the reset term of the active copies' gate enable, and fails on a netlist without that term. Control mutants 109 and 110 are shown equivalent by reasoning. Bench, gate-level runs, coverage and mutants pass on G3's netlists (run G4), and the release bars with all 13 faults pass on G3's build (run G5).
- Sign-off of release 1.2: timing in both modes at SS, TT and FF with extracted parasitics, clocks, electrical, IR drop, power, placement, routing, DRC, LVS, the netlist against the RTL and the synthesized netlist, `frozen`, the goals on power, SRAM power and area, the faults of the project's own checks, and the 15 own checks (run G1). The release run of the same build (run G2) ended SIGNOFF PASS as a release with nothing open.

Open:

- Release 1.3 (run H2) is not signed off. One router marker stays open in `routing`: an M3 wire of net `_32638_` 16 nm below the keep-out's M3 obstruction, where the router keeps 18 nm, which a second route of the net from a new guide left in place. The GDS has no M3 in the keep-out there.
- The sign-off's `drc` check runs the kit's deck on 41 of the 204 windows and its deck does not measure spacing at short edges. Both stand in `signoff/pending` as tool rows. The own full-window run (`make check-kit-deck`) fails on 13 rules, because its stock list comes from the gcd design, which has no grid above M6. Twelve of them are marked in the sign-off's own windows too, and ACTIVE.LUP.1 measures 30 um, more than a clipped window's halo.
- Every timing, power and IR figure rests on the SRAMs' typical-only views and stated powers, so it is an estimate.
- The VSS drop of release 1.2 is 2.31% against the 2.5% limit, at the tree's root buffer just below the keep-out's corner, where release 1.1 had 1.10%. The port-register skew is 37.1 ps against 44.4 ps (32.0 ps in release 1.1). Both pass, with less room than before.
- Top-level wires over the block on M6 and M7 are not in the block's parasitics. The integration notes ask the top to check them against the abstract of release 1.2 and to time them flat.
- LVS traces metal without device extraction, and the kit has no antenna rules.
- Control mutant 110 (`u_kernel_regs.u_along_gate.enable` inverted) and, in some runs of the command, control mutant 109 stay survivors. Both change no output, by reasoning and not by proof, so no test at the ports catches them. The reset of the active configuration copies reaches no port, and only the scan unload on the final database holds it, so an RTL mutant of it cannot be caught. The scan shift simulation now takes about 11 minutes. The verification notes list these and the four-state run's limits.

## Releases

### Release 1.2

Release 1.2 is commit 2980bd3: the flow of commit 2729b9b, built in run G1, with its hand-off views in `views/1.2/` and its figures in `runs/signoff.csv` at that commit. It is a new implementation of release 1.1 from synthesis that cuts the block's own power by 14.7% and its hold cells by 72%, with release 1.1's function, register map, ports, pin shapes, pin order, outline, macro places, clock, modes and port budgets, so the top level takes it in place of release 1.1 with new views. `make signoff` in a clean clone builds it from synthesis and signs it off beside the project's own checks. Run G1 built it in one clean clone and ended SIGNOFF PASS with all 15 own checks passing, and the release run (run G2, `signoff run signoff/mariner_trr.toml --release` on G1's build at commit 2980bd3) ended SIGNOFF PASS as a release, with 32 checks, every fault caught and every recorded figure equal to G1's. Run G3 rebuilt it by one `make signoff` in a clean clone of 2980bd3 beside the lock and gave every figure, every recorded figure and all eleven checksums again. The design and views of release 1.2 are unchanged on the main line, and commit 09969b6 carries the improved bench: the four-state run's readbacks, the scan unload after reset and one more release fault. The hand-off set is the same eleven files, built by `make views` (`make checksums` prints their SHA-256, which the release notes list). For the top level, the abstract (no block signal over the keep-out on M6 and M7), the timing views and constraints (a later mean clock arrival), the chain order and polarities and the power change, while the outline, pins and supply stay (integration notes, section Release 1.2).

### Release 1.1

Release 1.1 is commit a4ca591, and ac842db is its newest commit, with the same sources. It adds the read-only register LINE_COUNT (address 0x05), the index of the trajectory record that a line takes, and was made as an ECO on release 1.0's finished database (runs F5 and F6). `make signoff` in a clean clone of ac842db rebuilds release 1.0 from synthesis, applies the ECO, builds both hand-off sets and signs off both releases. Run F7 did that in one command and 193 minutes, in a clone with no lock beside it (the lock of the main line holds release 1.1's vectors in `tests/cases/`, where commit ac842db has release 1.0's, so `lock` reads N/A there). Both releases ended SIGNOFF PASS, all 24 own checks passed, and all 22 hand-off checksums equal the release notes. The hand-off views are committed in `views/1.1/`.

### Release 1.0

Release 1.0 is commit 51ed9f6, whose hand-off set is the F3 build. `make signoff SIGNOFF_FLAGS=--release` in a clean clone of that commit (run F4) ended SIGNOFF PASS as a release, and run F7 rebuilt the same eleven files again. The hand-off views are committed in `views/`.

## Building and testing

The test command is `make ci`. It checks that the test vectors match the reference model, runs the model's self-tests and the four-state simulation, runs `signoff run signoff/mariner_trr.toml --only lock,design,bench,coverage,mutants`, takes the block through synthesis, floorplan and placement (where the scan chains are stitched), holds the placed design to the floorplan and scan targets (and checks that this check fails on two damaged copies), and runs `signoff run --early` on the placed database. `.ci/run` installs the Debian packages it uses and calls it.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a checkpoint under `build/flow/`. A stage reruns when the content of its inputs changes |
| `make check-floorplan` | utilization, keep-out, pin sides, macro places and orientation, line buffer channels, scan chains and routing layers of the placed design |
| `make bench` | the sign-off tool's function checks |
| `make xcheck`, `make scan-sim`, `make own-checks-damaged` | the four-state simulation, the scan shift simulation, and both run on damaged copies, which must fail |
| `make cts`, `make groute` | the clock tree and the global route, where changes to the flow are judged before the detailed router runs |
| `make route`, `make eco`, `make finish`, `make gds` | detailed routing, the routed ECO round for the last hold endpoints, the final database, netlist and parasitics, and the GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, abstract, Liberty for `func` and `shift` at SS and FF (one session each), netlist, SPEF, self-contained SDC for each mode and the scan chain description (integration notes) |
| `make checksums` | the SHA-256 of every hand-off file, as listed in the release notes |
| `make check-abstract`, `make check-abstract-damaged` | the abstract against the keep-out (open on the implant layers, M1 to M5 and V1 to V4, the block's own shapes on M6 and M7), and the same on a copy with one M3 obstruction in it, which must fail |
| `make check-hold-margin`, `make check-hold-margin-damaged` | hold at FF in both modes on the extracted design against the block's 5 ps sign-off margin, and the same on figures 1 ps under it, which must fail |
| `make check-hold-cells`, `make check-hold-cells-damaged` | hold buffers and delay cells of the final database, at most half of release 1.1's count, and the same on a copy with too many, which must fail |
| `make check-keepout-tracks`, `make check-keepout-tracks-damaged` | every M6 and M7 track that release 1.1 leaves free over the keep-out still free, and the same on a copy with one wire on such a track, which must fail |
| `make keepout-tracks` | signal nets, straps and free tracks above the keep-out on M6 to M9 (integration notes) |
| `make check-final`, `make check-final-damaged` | the specification's targets that the sign-off command does not measure, on the final database, and the same check on a damaged copy, which must fail |
| `make check-keepout-gds`, `make check-keepout-gds-damaged` | every M1 to M5 and V1 to V4 shape of the GDS against the keep-out, and the same on a copy with one M3 box in it, which must fail |
| `make check-short-edges`, `make check-short-edges-cases`, `make check-short-edges-damaged` | the own deck for spacing at short edges on M1 to M3 and tips on adjacent M5 and M7 tracks on the whole GDS, on the case layout that must give exactly its expected markers (in `make ci`), and on a copy with one M2 gap, which must fail |
| `make check-kit-deck`, `make check-kit-deck-damaged` | the kit's deck on every 10 um window of the GDS, six at a time, counting no rule that the flow's stock gcd design breaks (`signoff/decks/kit_stock_rules.txt`, from `scripts/kit_stock_rules.sh`), and the same on a copy with one M5 box 48 nm wide, which must fail on M5.W.3 |
| `make breakdown` | the power of a finished database by group, its registers' clock-pin power, its clock tree and its hold cells by path, from its sign-off run (`BREAKDOWN_ODB`, `BREAKDOWN_SPEF` and `BREAKDOWN_SIGNOFF` name another release's) |
| `make release-1-1-references` | rewrites the files of `signoff/release_1_1/` (hold-cell count, free tracks over the keep-out, die, rows, macros and pins) from release 1.1's final database |
| `make picture` | the layout picture with macros and keep-out, and the picture coloured by unit |
| `make signoff` | everything from a clean checkout to the hand-off views, then the sign-off command's full run beside the project's own checks. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs it as a release |
| `scripts/freeze_outline.tcl` | the 1.4:1 outline that puts a database's standard-cell area at 54% of the free core |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the test vectors from the reference model |

The project needs these tools, which it does not install itself: the `signoff` command (the project's sign-off, whose verdict is the only one that counts), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder, and the flow creates it otherwise. The flow runs at 7 threads, and results repeat at that count.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, reset at the ports, and what happens where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the test plan, the vector cases and the results.
- `doc/integration.rst`: the hand-off views and what a top level needs to know.
- `doc/release.rst`: releases 1.3, 1.2, 1.1 and 1.0, their hand-off files with their checksums, and what stays open.
- `views/`: the committed abstract, timing views, hand-off constraints and scan chain description of release 1.0 (run F3), in `views/1.1/` those of release 1.1 (run F5), in `views/1.2/` those of release 1.2, and in `views/1.3/` those of release 1.3.
- `signoff/release_1_1/`: release 1.1's hold-cell count, free tracks over the keep-out and die, rows, macros and pins, against which release 1.2 is signed off.
- `runs/`: the table of flow runs and a record of each run that decided something.
