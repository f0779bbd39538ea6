include = "signoff/mariner_trr.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

[[macro]]
name = "fakeram_256x64"
# Copies without internal power, so the stated macro power is not counted twice (DR-17).
lib = { slow = "build/eco/flow/lib/fakeram_256x64.lib", typical = "build/eco/flow/lib/fakeram_256x64.lib", fast = "build/eco/flow/lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
# Copies without internal power, so the stated macro power is not counted twice (DR-17).
lib = { slow = "build/eco/flow/lib/fakeregfile_64x64.lib", typical = "build/eco/flow/lib/fakeregfile_64x64.lib", fast = "build/eco/flow/lib/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
# Copies without internal power, so the stated macro power is not counted twice (DR-17).
lib = { slow = "build/eco/flow/lib/fakeregfile_128x64.lib", typical = "build/eco/flow/lib/fakeregfile_128x64.lib", fast = "build/eco/flow/lib/fakeregfile_128x64.lib" }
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

# The ECO starts from release 1.0's finished database, whose ports, pins, outline and cells stay put.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Size of the change. The plan estimates about 130 cells for the count, its load multiplexers and
# incrementer. The kit's scan flop has only an inverted output, so 24 inverters come on top, with
# about 20 cells for the answer select and the status bit, the clock leaf and a few hold buffers.
[[goal]]
figure = "cells_added"
max = 200

# About one new net for each added cell, about 60 release nets whose pins the change moves (25 data
# inputs, 16 chain links, the taps and the clock net above the new leaf), and the release nets whose
# M1 or M2 wires cross a new cell (385 in run E5). Run E5 rerouted 624 nets in all, and the rest
# leaves room for the router's own moves and a second hold round.
[[goal]]
figure = "nets_rerouted"
max = 1000

# Hand-off views of release 1.1, committed in views/1.1 beside those of release 1.0.
[[rebuilt]]
committed = "views/1.1/mariner_trr.lef"
built = "build/eco/flow/views/mariner_trr.lef"

[[rebuilt]]
committed = "views/1.1/mariner_trr_func_*.lib"
built = "build/eco/flow/views/mariner_trr_func_*.lib"

[[rebuilt]]
committed = "views/1.1/mariner_trr_shift_*.lib"
built = "build/eco/flow/views/mariner_trr_shift_*.lib"

[[rebuilt]]
committed = "views/1.1/mariner_trr_*.sdc"
built = "build/eco/flow/views/mariner_trr_*.sdc"

[[rebuilt]]
committed = "views/1.1/mariner_trr.scan"
built = "build/eco/flow/views/mariner_trr.scan"

# Faults for the project's own checks on the ECO database: each damages a copy and the check must fail on it.
[[fault]]
name = "eco_wire_over_keepout"
build = "FLOW_DIR=build/eco/flow ODB_FILE=build/eco/flow/6_final.odb DAMAGE=wire OUT_FILE=build/eco/flow/6_final.odb openroad -exit -no_init scripts/damage_floorplan.tcl"
command = "make eco-check-final"
says = "FAIL keepout_wires"
needs = ["build/eco/flow/6_final.odb"]
release = true

[[fault]]
name = "eco_gds_metal_in_keepout"
# An M3 box at the keep-out's centre (40% of 163.1 um and 55% of 116.5 um).
build = "$PYTHON_EXE scripts/damage_gds.py build/eco/flow/6_final.gds mariner_trr 65.24 64.075 build/eco/flow/6_final.gds"
command = "make eco-check-keepout-gds"
says = "M3: 1 shapes in the keep-out"
needs = ["build/eco/flow/6_final.gds"]

[[fault]]
name = "eco_hold_under_margin"
build = "scripts/damage_file.sh hold build/eco/flow/reports/final_func_figures.txt"
command = "make eco-check-hold-margin"
says = "under the margin"

[[fault]]
name = "eco_scan_inputs_swapped"
build = "ODB_FILE=build/eco/flow/6_final.odb CHAINS_FILE=build/eco/flow/scan_chains.txt OUT_FILE=build/eco/flow/6_final.odb openroad -exit -no_init -threads 1 scripts/scan_shift_damage.tcl"
command = "make eco-scan-sim"
says = "SCAN SHIFT FAIL 1 of 8 chains"
needs = ["build/eco/flow/6_final.odb"]
release = true

[[fault]]
name = "eco_scan_polarity_wrong"
build = "scripts/damage_file.sh polarity build/eco/flow/scan_chains.txt"
command = "make eco-scan-sim"
says = "SCAN SHIFT FAIL 1 of 8 chains"
needs = ["build/eco/flow/6_final.odb"]
release = true

[[fault]]
name = "eco_abstract_obstructs_keepout"
build = "scripts/damage_file.sh abstract build/eco/flow/views/mariner_trr.lef"
command = "make eco-check-abstract"
says = "FAIL M3: 1 shapes in the keep-out"
