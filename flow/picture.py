import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1630
colors = {"cell": 0x9aa5b1, "flop": 0x2f6fb0, "macro": 0x505050, "keepout": 0xd03030, "pin": 0x20a040, "die": 0x000000}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colors, 1)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *values = line.split()
        box = db.DBox(*map(float, values))
        top.shapes(layers[kind]).insert(box if kind != "die" else db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1], 0.3))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0 if kind in ("cell", "flop", "pin") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, round(width * 1160 / 1630))
