import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
width, height = (int(value) for value in sys.argv[3:5]) if len(sys.argv) > 4 else (1000, 720)
# Routing layers M2 to M7 only, lower layers first. The cells' own layers, M1 and the M8/M9
# supply mesh would hide the macros, the keep-out and the channels.
shown = [(20, "M2", 0xb8c4d0), (30, "M3", 0x3a78c0), (40, "M4", 0x40a060), (50, "M5", 0xd08a20),
         (60, "M6", 0xc04060), (70, "M7", 0x7040a0)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for number, name, color in shown:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
print(f"wrote {png_file}")
