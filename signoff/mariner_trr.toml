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

# Hand-off views committed in views/ against those that make views has just built.
[[rebuilt]]
committed = "views/mariner_trr.lef"
built = "build/flow/views/mariner_trr.lef"

[[rebuilt]]
committed = "views/mariner_trr_*.lib"
built = "build/flow/views/mariner_trr_*.lib"

[[rebuilt]]
committed = "views/mariner_trr.scan"
built = "build/flow/views/mariner_trr.scan"
