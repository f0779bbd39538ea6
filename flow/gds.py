import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
parser.add_argument("--picture")
parser.add_argument("--layer-properties")
args = parser.parse_args()

# LEF/DEF READ
# The .lyt names its LEF relative to the DEF's folder, which loses the vias of a DEF kept elsewhere,
# so the LEF list is given here with absolute paths.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# The LEF abstracts are cleared and replaced by the kit's layouts; the generated via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in args.gds:
    layout.read(file)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# CHECKS
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.search(cell.name):
            print(f"black box {cell.name}: no layout, as allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# Vias lost from the stream show only as a warning while reading. Every routed signal net needs
# at least one via off its M1 pins, so fewer vias than signal nets means they were lost.
via_layers = {21, 25, 35, 45, 55, 65, 75}
vias = 0
for layer_index in result.layer_indexes():
    info = result.get_info(layer_index)
    if info.layer in via_layers and info.datatype == 0:
        vias += result_top.shapes(layer_index).size()
for instance in result_top.each_inst():
    if instance.cell.name.startswith("VIA"):
        vias += instance.size()
with open(args.def_file) as handle:
    found = re.search(r"^NETS\s+(\d+)", handle.read(), re.MULTILINE)
signal_nets = int(found.group(1)) if found else 0
print(f"vias: {vias}, signal nets: {signal_nets}")
if signal_nets == 0 or vias < signal_nets:
    print("ERROR: fewer vias than signal nets, so the stream has lost vias or the DEF is not routed")
    errors += 1

if errors:
    sys.exit("ERROR: no GDS written after the faults above")
# No time stamps, so that a rebuild of the same layout gives the same file and checksum.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.out, options)
print(f"wrote {args.out}")

# PICTURE
if args.picture:
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(args.out, True)
    if args.layer_properties:
        view.load_layer_props(args.layer_properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.picture, 1400, 1000)
    print(f"wrote {args.picture}")
