import sys

import klayout.db as db

# damage_gds.py GDS TOP X Y OUT [KIND]
#   keepout (default): one M3 box (layer 30) of 1 x 0.1 um at the given point of the top cell
#   short_edge: on M2 (layer 20), an 18 nm wire's tip 22 nm from the side of a 0.2 um tall box, at the
#               given point: one break of the kit's rule M2.S.2 (25 nm), which its deck does not report
gds_file, top_name, x, y, out_file = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
kind = sys.argv[6] if len(sys.argv) > 6 else "keepout"
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if kind == "keepout":
    top.shapes(layout.layer(30, 0)).insert(db.DBox(x - 0.5, y - 0.05, x + 0.5, y + 0.05))
    print(f"added an M3 box at {x} {y} in {out_file}")
elif kind == "short_edge":
    metal = top.shapes(layout.layer(20, 0))
    metal.insert(db.DBox(x - 0.2, y - 0.009, x, y + 0.009))
    metal.insert(db.DBox(x + 0.022, y - 0.1, x + 0.122, y + 0.1))
    print(f"added an M2 tip 22 nm from an M2 side at {x} {y} in {out_file}")
else:
    sys.exit(f"unknown damage {kind}")
layout.write(out_file)
