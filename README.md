# Mariner-TRR

Mariner-TRR is the trajectory-synchronized TDI reference renderer of one sensor tap of a photomask inspector's image ASIC. It takes the 12-bit reference image of a 512-pixel tap as lines on an AXI4-Stream input, builds a 7 x 7 separable smear kernel for every line from the last 256 interferometer records of the stage, and sends the smeared reference to the comparator. It is one flat ASAP7 block on one clock at 1.125 GHz (888 ps, closed at SS, 0.63 V, 100 C), with eight SRAM macros.

![Placed layout](runs/layout.png)

*Placed layout of run P8 (commit 4573613): blue cells are flops, grey cells logic. The line buffers stand in two rows on the west, the keep-out (red) at 40% of the width and 55% of the height, and the trajectory SRAM and kernel queue east of it. The picture is drawn by `flow/picture.py`.*

## Targets and results

Figures from the flow are estimates: they rest on the SRAMs' typical-only timing views and, before routing, on estimated parasitics and ideal clocks. Only the sign-off tool's verdict on the routed design counts as signed off, and that run has not been made yet.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, with 27 ps setup uncertainty and 5% OCV | 888 ps | WNS -38.1 ps after placement (ideal clock); -6.9 ps after the clock tree | P8; C1 | 4573613; 803ce5f |
| Throughput, gapless neighbours | at most 272 cycles a line | 272 | bench `workload` | 4573613 |
| Throughput, 16 idle input cycles a line | recorded | 284.38 | bench `paced` | 4573613 |
| Placed cells | about 50,000 | 50,915 at ZONES = 3 | P8 | 4573613 |
| Utilization of the free area | 54% on the routed database | 49.8% after placement, 53.8% after the clock tree and hold buffers | P8; C1 | 4573613; 803ce5f |
| SLVT share | at most 28% of cells | 2.3% | P8 | 4573613 |
| Keep-out, 20 x 20 um at 40% / 55% | no cell, no M1 to M5 shape | none | P8, `make check-floorplan` | 4573613 |
| Pin edges | as specified | all on their edges | P8, `make check-floorplan` | 4573613 |
| Signal layers | M1 to M7 | global route on M1 to M7 without overflow; detailed routing not finished | R1 | 803ce5f |
| Scan | full scan, eight chains | 5,117 flops in chains of 639 and 640; `make scan-sim` shifts every chain at 100 MHz with the recorded length and polarity | P8 | 4573613; 5a5f708 |
| No unknown output after reset (four-state) | none | none in `make xcheck` (Icarus, registers starting unknown) | | 5a5f708 |
| Port budgets, uncertainty, derates, drivers and loads | the locked limits | `signoff --early`: sdc, constrained and exceptions pass | P8 | 4573613 |
| Static IR drop | 2.5% per rail | not run | | |
| Hold, FF corner, `func` and `shift` | no violation | -3.6 ps and -5.6 ps after the clock tree, before the ECO stage | C1 | 803ce5f |
| Sign-off | SIGNOFF PASS | not run on a routed design | | |

The testbench passes all twelve runs, and the benches reach 100% of the RTL's lines and branches and catch 29 of 30 mutants over all modules and 19 of 20 in control logic (`signoff run ... --only lock,design,bench,coverage,mutants` at commit 4573613).

## What is closed and what is open

Closed:

- Specification, interface note, review table (DR-01 to DR-22) and reference model, with the test vectors generated from the model.
- RTL of every unit of the plan at full size, with the eight macros at their real size behind wrappers and own models for the two regfiles.
- The top-level testbench with twelve runs, each checked beat for beat against the model, and mutant tests for the survivors of the first run.
- Constraints for `func` and `shift`, and the flow through synthesis, floorplan, scan stitching and placement, with ZONES set to 3 (runs P5 to P7).
- Placed timing within 5% of the period at SS.

Open:

- Detailed routing, the ECO stage, GDS and the full sign-off run in both modes and at both corners. The clock tree is built (run C1) with small setup and hold misses left, and global routing ends without overflow (run R1), but detailed routing had not converged in its first passes.
- Hold timing, utilization on the routed database (DR-08) and the outline, which is fixed at RTL freeze.
- Gate-level simulation of the final netlist (the synthesized netlist passes all twelve runs) and equivalence.
- Static IR drop with the specification's macro powers (DR-17).
- Two mutants survive; both are equivalent by reasoning (`doc/verification.rst`).

## Building and testing

The test command is `make ci`. It checks that the test vectors match the reference model, runs the model's self-tests and the four-state simulation, runs `signoff run signoff/mariner_trr.toml --only lock,design,bench,coverage,mutants`, takes the block through synthesis, floorplan and placement, holds the placed design to the floorplan and scan targets (and checks that this check fails on two damaged copies), and runs `signoff run --early` on the placed database. `.ci/run` installs the Debian packages it uses and calls it.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a checkpoint under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make check-floorplan` | utilization, keep-out, pin sides, macro places and orientation, line buffer channels, scan chains and routing layers of the placed design |
| `make bench` | the sign-off tool's function checks |
| `make xcheck`, `make scan-sim`, `make own-checks-damaged` | the four-state simulation, the scan shift simulation, and both run on damaged copies, which must fail |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | the back-end stages, to the final database, netlist, parasitics and GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, abstract, Liberty at SS and FF (one session a corner), netlist, SPEF, SDC and the scan chain description (`doc/integration.rst`) |
| `make check-final`, `make check-final-damaged` | the specification's targets that the sign-off command does not measure, on the final database, and the same check on a damaged copy, which must fail |
| `make signoff` | everything from a clean checkout to the hand-off views, then the sign-off command's full run beside the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `scripts/freeze_outline.tcl` | the 1.4:1 outline that puts a database's standard-cell area at 54% of the free core |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the test vectors from the reference model |

The project needs these tools, which it does not install itself: the `signoff` command (the project's sign-off, whose verdict is the only one that counts), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder; the flow creates it otherwise.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, reset at the ports, and what happens where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the test plan, the vector cases and the results.
- `doc/integration.rst`: the hand-off views and what a top level needs to know.
- `views/`: the committed abstract, timing views and scan chain description of the recorded run.
- `runs/`: the table of flow runs and a record of each run that decided something.
