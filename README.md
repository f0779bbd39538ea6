# Mariner-TRR

Mariner-TRR is the trajectory-synchronized TDI reference renderer of one sensor tap of a photomask inspector's image ASIC. It takes the 12-bit reference image of a 512-pixel tap as lines on an AXI4-Stream input, builds a 7 x 7 separable smear kernel for every line from the last 256 interferometer records of the stage, and sends the smeared reference to the comparator. It is one flat ASAP7 block on one clock at 1.125 GHz (888 ps, closed at SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout](runs/layout.png)

*Routed layout of run F1, layers M2 to M7 (M2 grey, M3 blue, M4 green, M5 orange, M6 red, M7 violet), drawn by `flow/layout_picture.py` from the GDS. The six line buffers stand in two rows on the west, the trajectory SRAM and the kernel queue east of the keep-out, which is free of M1 to M5 and crossed only on M6 and M7.*

**Status: not signed off.** The first full sign-off, run F1 on the routed database of a clean clone, ended SIGNOFF FAIL on two checks; run again with those items in `signoff/pending` (with the own utilization miss), it ends SIGNOFF OPEN: 27 checks pass, and `rtl` and `electrical` are open. The ECO stage that adds the missing port buffers stopped in its router and is fixed but not yet rerun. The RTL freeze is proposed below, with two RTL changes still to make.

## Targets and results

Figures from the sign-off command are marked F1 (`make signoff ECO=skip`, see `runs/f1_signoff.rst`; sign-off at commit e046175, and again with the pending list and the own checks at 204668d). Timing, power and IR figures rest on the SRAMs' typical-only views and stated powers, so they are estimates.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 27 ps setup uncertainty, 5% OCV | 888 ps | setup slack +13.2 ps (`func`, SS), sign-off `slack` passes in both modes at SS, TT and FF | F1 | e046175 |
| Hold, 8 ps uncertainty | no violation | +3.8 ps at FF in `func` and `shift` | F1 | e046175 |
| Throughput, gapless neighbours | at most 272 cycles a line | 272 (goal passes) | F1 | e046175 |
| Throughput, 16 idle input cycles a line | recorded | 284.38 | F1 | e046175 |
| Port budgets, uncertainty, derates, drivers, loads | the locked limits | `sdc`, `constrained`, `exceptions` pass; port-register skew 31.4 ps, `clocks` passes | F1 | e046175 |
| Placed cells | about 50,000 | 56,153 (synthesis 47,709) | F1 | e046175 |
| Utilization of the free area | 54% | **54.08%** on the routed database: miss, pending; the outline is sized at RTL freeze | F1 | e046175 |
| SLVT share | at most 28% of cells | 8.17% | F1 | e046175 |
| Keep-out, 20 x 20 um at 40% / 55% | no cell, no M1 to M5 route | no cell; no M1 to M5 or V1 to V4 shape in the GDS (`make check-keepout-gds`) | F1 | 204668d |
| Pin edges | as specified | all on their edges and on M4 or M5 | F1 | 204668d |
| Signal layers | M1 to M7 | none above M7 (`routing` passes with top layer M7) | F1 | e046175 |
| Static IR drop, 2.5 mW per two-port macro, 3 mW for the 256x64 | 2.5% per rail | 1.56% (10.9 mV) | F1 | e046175 |
| Power on the workload run | recorded | 39.1 mW, of which macros 21.6 mW | F1 | e046175 |
| DRC and LVS | clean | kit deck 0 violations; `lvs` passes (no device extraction on ASAP7) | F1 | e046175 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's, a buffer at each port | **3 inputs without a buffer** (m_ref_tready, s_ref_tvalid, traj_valid): miss, pending | F1 | e046175 |
| Final netlist against the RTL | equal | **11 of 5,153 registers differ**, through 4 RTL registers that synthesis removed: miss, pending | F1 | e046175 |
| Equivalence, synthesized to final netlist | proved | `equiv` passes (with `scan_en` = 0) | F1 | e046175 |
| Scan | full scan, eight chains, 100 MHz | 5,117 flops in chains of 640 and 639; `make scan-sim` shifts every chain of the final netlist with the described length and polarity | F1 | e046175 |
| No unknown output after reset (four-state) | none | none (`make xcheck`) | F1 | e046175 |
| Bench, coverage, mutants | all runs pass; 90%; 85% and 70% | 12 runs pass on RTL and both netlists; 100% lines and branches; 29 of 30 and 19 of 20 | F1 | e046175 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `rtl` and `electrical` open; own checks pass but utilization | F1 | 204668d |

## What is closed and what is open

Closed:

- Specification, interface and integration notes, review table (DR-01 to DR-22) and reference model, with the test vectors generated from the model.
- RTL of every unit at full size, with the eight macros behind wrappers; the testbench with twelve runs, checked beat for beat against the model; coverage in CI.
- The whole flow from synthesis to GDS and the hand-off views, driven by make with content-hash stages, rebuilt from a clean clone (F1, with the ECO stage skipped).
- Timing in both modes at both corners with extracted parasitics, clocks, IR drop, power, routing, DRC and LVS pass in the sign-off run.

Open:

- `electrical`: three input ports have no buffer of their own. The ECO stage adds them, but its first run (E1) stopped with DRT-1231; the fix is committed and has not run to its end.
- `rtl`: `readback_data[31]` (only ever loads 1) and `yaw_sum[24]` of the three along-scan splat units are removed by synthesis, so 11 registers cannot be matched. The RTL is to drop these bits, which changes no function and no area.
- Utilization is 54.08% on the 163 x 116 um first estimate. The proposed outline at RTL freeze is 163.1 x 116.5 um (a scratch floorplan of it leaves 13,583.2 um2 free, 53.7% on the F1 area), to be fixed after the two RTL changes above.
- The floorplan script stops with PSM-0069 for some outlines (116.4 and 116.9 um high in trials), where the keep-out's edge cuts a row near its boundary.
- Routing takes about 95 minutes on 8 threads and each ECO routing pass nearly as long as a full one.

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
| `make check-keepout-gds`, `make check-keepout-gds-damaged` | every M1 to M5 and V1 to V4 shape of the GDS against the keep-out, and the same on a copy with one M3 box in it, which must fail |
| `make picture` | the routed layout picture of the GDS (`runs/layout.png` is the F1 one) |
| `make signoff` | everything from a clean checkout to the hand-off views, then the sign-off command's full run beside the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `ECO=skip` (on every make command of a build) passes the routed database on without the ECO stage, as in F1 |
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
