import sys

import klayout.db as db

gds_file, top_name, x, y, out_file = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
# One M3 box (layer 30) of 1 x 0.1 um at the given point of the top cell.
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
top.shapes(layout.layer(30, 0)).insert(db.DBox(x - 0.5, y - 0.05, x + 0.5, y + 0.05))
layout.write(out_file)
print(f"added an M3 box at {x} {y} in {out_file}")
