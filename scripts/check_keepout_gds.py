import sys

import klayout.db as db

gds_file, top_name = sys.argv[1:3]
width, height, size, fraction_x, fraction_y = (float(value) for value in sys.argv[3:8])
# ASAP7 GDS layers: M1 19, V1 21, M2 20, V2 25, M3 30, V3 35, M4 40, V4 45, M5 50 (datatype 0).
layers = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50}

# Every shape of the flattened layout counts, cells' own metal and the router's patches included.
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    print(f"KEEPOUT GDS FAIL no cell {top_name} in {gds_file}")
    sys.exit(1)
die = top.dbbox()
if abs(die.width() - width) > 0.5 or abs(die.height() - height) > 0.5:
    print(f"KEEPOUT GDS FAIL the layout is {die.width():.2f} x {die.height():.2f} um, not {width} x {height}")
    sys.exit(1)
center_x, center_y = width * fraction_x, height * fraction_y
box = db.DBox(center_x - size / 2, center_y - size / 2, center_x + size / 2, center_y + size / 2)
keepout = db.Region(box.to_itype(layout.dbu))

failures = 0
found_layers = 0
for name, number in layers.items():
    index = layout.find_layer(number, 0)
    if index is None:
        print(f"{name}: no such layer in the GDS")
        continue
    found_layers += 1
    inside = db.Region(top.begin_shapes_rec(index)) & keepout
    count = inside.count()
    print(f"{name}: {count} shapes in the keep-out" + (f", first at {inside.bbox().to_dtype(layout.dbu)}" if count else ""))
    failures += count > 0
if found_layers < 5:
    print(f"KEEPOUT GDS FAIL only {found_layers} of the layers were found")
    sys.exit(1)
print(f"keep-out {box}")
if failures:
    print(f"KEEPOUT GDS FAIL {failures} layers have shapes in the keep-out")
    sys.exit(1)
print("KEEPOUT GDS PASS")
