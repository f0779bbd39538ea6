include = "signoff/mariner_trr.limits.toml"
design = "design.json"
# At about 56,000 cells with fill, the gate-level, power and deck runs take several times a small block's time.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x64"
# Copies without internal power, so the stated macro power is not counted twice (DR-17).
lib = { slow = "build/flow/lib/fakeram_256x64.lib", typical = "build/flow/lib/fakeram_256x64.lib", fast = "build/flow/lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
# Copies without internal power, so the stated macro power is not counted twice (DR-17).
lib = { slow = "build/flow/lib/fakeregfile_64x64.lib", typical = "build/flow/lib/fakeregfile_64x64.lib", fast = "build/flow/lib/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
# Copies without internal power, so the stated macro power is not counted twice (DR-17).
lib = { slow = "build/flow/lib/fakeregfile_128x64.lib", typical = "build/flow/lib/fakeregfile_128x64.lib", fast = "build/flow/lib/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in placement; the RTL declares the ports and ties scan_out low"

# RELEASE 1.2 AGAINST RELEASE 1.1
# The block replaces release 1.1 in place: same die, rows, macros, pins and pin order, written from
# release 1.1's final database by scripts/write_frozen_reference.tcl. The macros make the file one that
# the check takes, and placement holds them where release 1.1 has them.
[frozen]
start = "signoff/release_1_1/mariner_trr_frozen.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# Release 1.3 narrows the three south pins from 48 to 24 nm, one M5 track, on the track nearest each
# pin's former centre (clk 81.564, rst_n 79.548, scan_en 83.532 um): the kit bars an M5 width that is an
# even multiple of its minimum (rule M5.W.3). Their layer, edge, length and order are release 1.1's.
except = ["clk", "rst_n", "scan_en"]
reason = "release 1.1's south pins clk, rst_n and scan_en are 48 nm wide on M5, which breaks the kit's rule M5.W.3; release 1.3 makes them 24 nm wide on the nearest M5 track"

# The kit's deck leaves out spacing at short edges on M1 to M3 (rules S.1 to S.5); this deck measures
# it, on the whole layout (make check-short-edges runs it too).
[decks]
own = ["signoff/decks/short_edges.drc"]

# The block's own power on the workload, at most 90% of release 1.1's 17.55 mW.
[[goal]]
figure = "block_power_mw"
value = "power_mw - macro_power_mw"
max = 15.8

# The SRAM figure stays within 1% of release 1.1's 21.625 mW (runs F5 and F7), so that no saving comes from
# the SRAMs' accounting.
[[goal]]
figure = "macro_power_change"
value = "macro_power_mw / 21.625"
min = 0.99
max = 1.01

# No more standard-cell area than release 1.1 (runs F5 and F7).
[[goal]]
figure = "cell_area_um2"
max = 7264.6

# Hand-off views committed in views/1.3 against those that make views has just built.
[[rebuilt]]
committed = "views/1.3/mariner_trr.lef"
built = "build/flow/views/mariner_trr.lef"

# The timing views have one entry a mode, so that a mode missing from views/ is noticed.
[[rebuilt]]
committed = "views/1.3/mariner_trr_func_*.lib"
built = "build/flow/views/mariner_trr_func_*.lib"

[[rebuilt]]
committed = "views/1.3/mariner_trr_shift_*.lib"
built = "build/flow/views/mariner_trr_shift_*.lib"

[[rebuilt]]
committed = "views/1.3/mariner_trr_*.sdc"
built = "build/flow/views/mariner_trr_*.sdc"

[[rebuilt]]
committed = "views/1.3/mariner_trr.scan"
built = "build/flow/views/mariner_trr.scan"

# Faults for the project's own checks: each damages a copy and the check must fail on it.
[[fault]]
name = "floorplan_macro_in_keepout"
build = "FLOW_DIR=build/flow ODB_FILE=build/flow/3_place.odb DAMAGE=macro OUT_FILE=build/flow/3_place.odb openroad -exit -no_init scripts/damage_floorplan.tcl"
command = "make check-floorplan"
says = "FAIL line buffer LB"
needs = ["build/flow/3_place.odb"]

[[fault]]
name = "floorplan_pin_on_wrong_edge"
build = "FLOW_DIR=build/flow ODB_FILE=build/flow/3_place.odb DAMAGE=pin OUT_FILE=build/flow/3_place.odb openroad -exit -no_init scripts/damage_floorplan.tcl"
command = "make check-floorplan"
says = "FAIL pin edges"
needs = ["build/flow/3_place.odb"]

[[fault]]
name = "final_wire_over_keepout"
build = "FLOW_DIR=build/flow ODB_FILE=build/flow/6_final.odb DAMAGE=wire OUT_FILE=build/flow/6_final.odb openroad -exit -no_init scripts/damage_floorplan.tcl"
command = "make check-final"
says = "FAIL keepout_wires"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "gds_metal_in_keepout"
# An M3 box at the keep-out's centre (40% of 163.1 um and 55% of 116.5 um).
build = "$PYTHON_EXE scripts/damage_gds.py build/flow/6_final.gds mariner_trr 65.24 64.075 build/flow/6_final.gds"
command = "make check-keepout-gds"
says = "M3: 1 shapes in the keep-out"
needs = ["build/flow/6_final.gds"]

[[fault]]
name = "gds_short_edge_gap"
# An M2 tip 22 nm from an M2 side at the keep-out's centre (40% of 163.1 um and 55% of 116.5 um).
build = "$PYTHON_EXE scripts/damage_gds.py build/flow/6_final.gds mariner_trr 65.24 64.075 build/flow/6_final.gds short_edge"
command = "make check-short-edges"
says = "M2.S.2: 1, first at"
needs = ["build/flow/6_final.gds"]
release = true

[[fault]]
name = "hold_under_margin"
build = "scripts/damage_file.sh hold build/flow/reports/final_func_figures.txt"
command = "make check-hold-margin"
says = "under the margin"

[[fault]]
name = "xcheck_unwritten_line_buffer"
patch = "tests/cases/faults/xcheck_mask.patch"
command = "make xcheck"
says = "after edge"
release = true

[[fault]]
name = "xcheck_output_without_reset"
patch = "tests/cases/faults/xcheck_reset.patch"
command = "make xcheck"
says = "after edge"
release = true

# The count starts unknown and only increments, so the first LINE_COUNT readback is unknown.
[[fault]]
name = "xcheck_line_count_without_reset"
patch = "tests/cases/faults/xcheck_line_count.patch"
command = "make xcheck"
says = "m_ref_tdata 85xxxxxx"
release = true

[[fault]]
name = "scan_inputs_swapped"
build = "ODB_FILE=build/flow/6_final.odb CHAINS_FILE=build/flow/scan_chains.txt OUT_FILE=build/flow/6_final.odb openroad -exit -no_init -threads 1 scripts/scan_shift_damage.tcl"
command = "make scan-sim"
says = "SCAN SHIFT FAIL 1 of 8 chains"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "scan_polarity_wrong"
build = "scripts/damage_file.sh polarity build/flow/scan_chains.txt"
command = "make scan-sim"
says = "SCAN SHIFT FAIL 1 of 8 chains"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "abstract_obstructs_keepout"
build = "scripts/damage_file.sh abstract build/flow/views/mariner_trr.lef"
command = "make check-abstract"
says = "FAIL M3: 1 shapes in the keep-out"

[[fault]]
name = "hold_cells_over_half"
# One more unplaced hold buffer than half of release 1.1's 3,256 hold cells.
build = "FLOW_DIR=build/flow ODB_FILE=build/flow/6_final.odb DAMAGE=hold HOLD_CELLS=1629 OUT_FILE=build/flow/6_final.odb openroad -exit -no_init scripts/damage_floorplan.tcl"
command = "make check-hold-cells"
says = "FAIL hold cells"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "wire_on_reserved_track"
build = "FLOW_DIR=build/flow ODB_FILE=build/flow/6_final.odb DAMAGE=track TRACKS_FILE=signoff/release_1_1/keepout_free_tracks.txt OUT_FILE=build/flow/6_final.odb openroad -exit -no_init scripts/damage_floorplan.tcl"
command = "make check-keepout-tracks"
says = "damage_track (wire)"
needs = ["build/flow/6_final.odb"]
