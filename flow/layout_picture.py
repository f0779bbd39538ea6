import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the routed layout and the placement coloured by unit.")
parser.add_argument("--data", required=True, help="written by flow/picture_data.tcl")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--layout", required=True, help="PNG of the routing with macros and keep-out")
parser.add_argument("--units", required=True, help="PNG of the cells coloured by unit")
parser.add_argument("--width", type=int, default=1000, help="pixels, the units picture adds its legend")
parser.add_argument("--mark", metavar="REGEX", help="Python regex searched in the instance names, escapes removed")
parser.add_argument("--mark-label", default="ECO cells", help="legend text of the marked instances")
parser.add_argument("--marked", help="PNG of the layout picture with the marked instances on top")
args = parser.parse_args()
if args.mark is not None and not args.marked:
    parser.error("--mark needs --marked, the PNG that the marked instances are drawn in")
if args.marked and args.mark is None:
    parser.error("--marked needs --mark, the regex of the instances to draw")
if args.mark is not None:
    try:
        mark = re.compile(args.mark)
    except re.error as error:
        parser.error(f"--mark {args.mark!r} is not a Python regex: {error}")

# DATABASE FIGURES
pins = []
macros = []
keepouts = []
cells = {}
nets = []
with open(args.data) as handle:
    for line in handle:
        kind, *fields = line.split()
        if kind == "die":
            die = db.DBox(*map(float, fields))
        elif kind == "keepout":
            keepouts.append(db.DBox(*map(float, fields)))
        elif kind == "pin":
            pins.append((fields[0], db.DBox(*map(float, fields[1:]))))
        elif kind == "macro":
            macros.append((fields[1].replace("\\", ""), db.DBox(*map(float, fields[3:]))))
        elif kind == "cell":
            cells[int(fields[0])] = (fields[1].replace("\\", ""), db.DBox(*map(float, fields[3:])))
        elif kind == "net":
            nets.append([pin.split(":") for pin in fields[1:]])

# MARKED INSTANCES
# Fill, taps and decaps are left out of the data and cannot be marked.
if args.mark is not None:
    marked = [box for name, box in list(cells.values()) + macros if mark.search(name)]
    if not marked:
        sys.exit(f"ERROR: --mark {args.mark!r} matches no instance in {args.data}")
    print(f"{len(marked)} instances match {args.mark!r}")

# UNIT OF EVERY CELL
# Flops, macros and clock gates keep their hierarchical names, and a clock tree buffer carries the
# name of its gated net. Synthesis renamed the logic and repair added buffers, so each such cell takes
# the unit of the cells it drives, nearest first. Scan enable and scan data pins are not followed, so
# their buffers stay with the top level, as do the port buffers and the ungated clock tree.
units = sorted({name.split(".")[0] for name, box in cells.values() if re.match(r"[ug]_\w+(\[\d+\])?\.", name)})
if not units:
    sys.exit(f"ERROR: no instance in {args.data} carries the name of a unit")
top_level = re.compile(r"^(port_buffer|scan_out_buffer|macro_clock_buffer|clkbuf_\w*clk|delaybuf_\w*clk)")
clock_scope = re.compile(r"_([ug]_[a-z_]+(?:\[\d+\])?)\.")
unit_of = {}
for index, (name, box) in cells.items():
    scope = name.split(".")[0]
    gated = clock_scope.search(name)
    if scope in units:
        unit_of[index] = scope
    elif gated and gated.group(1) in units:
        unit_of[index] = gated.group(1)
    elif top_level.match(name):
        unit_of[index] = "top"

drivers = collections.defaultdict(list)
for net in nets:
    sources = [int(index) for index, pin, direction in net if direction == "O"]
    if len(sources) == 1:
        for index, pin, direction in net:
            if direction != "O":
                drivers[int(index)].append((pin, sources[0]))

frontier = [index for index, unit in unit_of.items() if unit != "top"]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for index in frontier:
        for pin, source in drivers[index]:
            if pin not in ("SE", "SI") and source not in unit_of:
                votes[source][unit_of[index]] += 1
    for source, count in votes.items():
        unit_of[source] = count.most_common(1)[0][0]
    frontier = list(votes)

# Cells that drive no unit (dummy clock loads, the scan enable tree) take the unit of their drivers.
changed = True
while changed:
    changed = False
    for index in cells:
        if index not in unit_of:
            count = collections.Counter(unit_of[source] for pin, source in drivers[index] if source in unit_of)
            if count:
                unit_of[index] = count.most_common(1)[0][0]
                changed = True
for index in cells:
    unit_of.setdefault(index, "top")
cell_count = collections.Counter(unit_of.values())
for unit in units + ["top"]:
    print(f"{unit:20s} {cell_count[unit]:6d} cells")

# COLOURS
# Pixel path in blues, greens and purples, kernel path in reds and browns, control in greys.
groups = [
    ("pixel path", ["u_ref_ingress", "u_line_buffer", "u_vertical_even", "u_vertical_odd",
                    "u_horizontal_even", "u_horizontal_odd", "u_ref_egress"]),
    ("kernel path", ["u_traj_buffer", "u_splat_cross"] + [unit for unit in units if unit.startswith("g_splat_along")]
                    + ["u_kernel_queue", "u_kernel_regs"]),
    ("control", ["u_config", "u_stall_control", "u_reset_pipe", "top"]),
]
colours = {
    "u_ref_ingress": 0x1f4e9c, "u_line_buffer": 0x5fa8e0, "u_vertical_even": 0x1b8a3e, "u_vertical_odd": 0x8fd18a,
    "u_horizontal_even": 0x6a3d9a, "u_horizontal_odd": 0xb9a3e3, "u_ref_egress": 0x12a5a5,
    "u_traj_buffer": 0x8c510a, "u_splat_cross": 0xd7191c, "u_kernel_queue": 0xe377c2, "u_kernel_regs": 0xc9a400,
    "u_config": 0x8c8c8c, "u_stall_control": 0x000000, "u_reset_pipe": 0x4a4a4a, "top": 0xc8c8c8,
}
along_colours = [0xe6550d, 0xfd8d3c, 0xfdbb84, 0xa63603, 0xf16913, 0xfdd0a2, 0x7f2704, 0xfee6ce, 0xd94801]
for unit in units:
    along = re.match(r"g_splat_along\[(\d+)\]", unit)
    if along:
        colours[unit] = along_colours[int(along.group(1)) % len(along_colours)]
listed = [unit for group, members in groups for unit in members]
groups.append(("other", [unit for unit in units if unit not in listed]))
for unit in groups[-1][1]:
    colours[unit] = 0xff00ff


# DRAWING
# The view writes texts in its own font at one size for the whole image, which the resolution given
# to the image writer sets. Letters are then letter_pixels apart, and boxes for text are sized with it.
oversampling = 3
letter_pixels = 12.0
line_pixels = 21.0


class Picture:
    def __init__(self, styles, scale):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = styles
        self.layers = {name: self.layout.layer(number, 0) for number, name in enumerate(styles, 1)}
        self.scale = scale

    def letters(self, count):
        return count * letter_pixels / self.scale

    def lines(self, count):
        return count * line_pixels / self.scale

    def add_style(self, name, style):
        self.styles[name] = style
        self.layers[name] = self.layout.layer(len(self.styles), 0)

    def shape(self, style, shape):
        self.top.shapes(self.layers[style]).insert(shape)

    def text(self, style, string, x, y, horizontal="center", vertical="center"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = getattr(db.HAlign, "HAlign" + horizontal.capitalize())
        text.valign = getattr(db.VAlign, "VAlign" + vertical.capitalize())
        self.shape(style, text)

    def save(self, png_file, view_box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "auto")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell_name = "picture"
        for name, (fill, frame, dither, line_width) in self.styles.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(self.layers[name]).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        width = round(view_box.width() * self.scale)
        height = round(view_box.height() * self.scale)
        resolution = 7.5 / letter_pixels / oversampling
        view.save_image_with_options(png_file, width, height, 0, oversampling, resolution, view_box, False)
        print(f"wrote {png_file} ({width} x {height})")


SOLID, HOLLOW, HATCHED = 0, 1, 5
frame_styles = {
    "macro": (0x6b7785, 0x27313c, SOLID, 1),
    "keepout": (0xd03030, 0xc01818, HATCHED, 2),
    "label box": (0xffffff, 0xffffff, SOLID, 0),
    "die": (0x000000, 0x000000, HOLLOW, 1),
    "pin": (0x303030, 0x303030, SOLID, 0),
    "macro text": (0xffffff, 0xffffff, SOLID, 0),
    "keepout text": (0xb01010, 0xb01010, SOLID, 0),
    "text": (0x202020, 0x202020, SOLID, 0),
}

# Room for the pin names beside the outline, for one line of text above it and two below.
side_pixels = letter_pixels * 6 + 16
scale = (args.width - 2 * side_pixels) / die.width()
margin = side_pixels / scale
view_box = db.DBox(die.left - margin, die.bottom - 3.9 * line_pixels / scale, die.right + margin, die.top + 2 * line_pixels / scale)


# Macros are named short in the picture, and the key gives the unit of each name.
def macro_label(name):
    line_buffer = re.match(r"u_line_buffer\.g_buffer\[(\d+)\]", name)
    if line_buffer:
        return "LB" + line_buffer.group(1)
    return {"u_kernel_queue": "KQ", "u_traj_buffer": "TRAJ"}.get(name.split(".")[0], name.split(".")[0])


labels_of_unit = collections.defaultdict(list)
for name, box in macros:
    labels_of_unit[name.split(".")[0]].append(macro_label(name))
macro_key = [(labels[0] if len(labels) == 1 else f"{min(labels)}-{max(labels)}", unit)
             for unit, labels in sorted(labels_of_unit.items(), key=lambda item: -len(item[1]))]


# Pins are ticks outside the outline, with the interfaces of each edge named beside them.
interfaces = {"s_ref": "s_ref in", "m_ref": "m_ref out", "traj": "traj in", "scan_in": "scan", "scan_out": "scan"}


def draw_outline(picture):
    picture.shape("die", die)
    tick = picture.letters(0.6)
    edges = collections.defaultdict(list)
    for name, box in pins:
        center = box.center()
        if center.x <= die.left + 0.5:
            edge, shape = "west", db.DBox(die.left - tick, center.y - 0.12, die.left, center.y + 0.12)
        elif center.x >= die.right - 0.5:
            edge, shape = "east", db.DBox(die.right, center.y - 0.12, die.right + tick, center.y + 0.12)
        elif center.y >= die.top - 0.5:
            edge, shape = "north", db.DBox(center.x - 0.12, die.top, center.x + 0.12, die.top + tick)
        else:
            edge, shape = "south", db.DBox(center.x - 0.12, die.bottom - tick, center.x + 0.12, die.bottom)
        picture.shape("pin", shape)
        bus = re.sub(r"\[\d+\]$", "", name)
        interface = interfaces.get(bus) or interfaces.get(re.sub(r"_t?[a-z]+$", "", bus), bus)
        edges[edge].append((shape, interface))
    gap = picture.letters(0.4)
    for edge, members in edges.items():
        extent = db.DBox()
        names = []
        for shape, name in sorted(members, key=lambda member: (member[0].center().x, -member[0].center().y)):
            extent += shape
            if name not in names:
                names.append(name)
        center = extent.center()
        if edge == "west":
            picture.text("text", "\n".join(names).replace(" ", "\n"), extent.left - gap, center.y, "right")
        elif edge == "east":
            picture.text("text", "\n".join(names).replace(" ", "\n"), extent.right + gap, center.y, "left")
        elif edge == "north":
            picture.text("text", ", ".join(names), center.x, extent.top + gap, "center", "bottom")
        else:
            picture.text("text", ", ".join(names), center.x, extent.bottom - gap, "center", "top")


def draw_macros(picture):
    for name, box in macros:
        picture.shape("macro", box)
        picture.text("macro text", macro_label(name), box.center().x, box.top - picture.lines(0.8))
    for box in keepouts:
        picture.shape("keepout", box)
        center = box.center()
        picture.shape("label box", db.DBox(center.x - picture.letters(4.4), center.y - picture.lines(0.6),
                                           center.x + picture.letters(4.4), center.y + picture.lines(0.6)))
        picture.text("keepout text", "keep-out", center.x, center.y)



# LAYOUT PICTURE
# Signal routing from the DEF in light tones, and the supply straps fainter still. Rails, the M8/M9
# mesh and vias are left out, as they would cover the macros, the keep-out and the channels.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.create_other_layers = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_fills = False
config.special_routing_suffix = ".SPNET"
config.layer_map = db.LayerMap.from_string("\n".join(
    [f"M{number} : {number}/0" for number in range(2, 8)] + [f"M{number}.SPNET : {number}/10" for number in range(5, 8)]))
routed = db.Layout()
routed.read(args.def_file, options)
routed_top = routed.top_cell()

routing_styles = {
    "cell": (0xeef0f3, 0xeef0f3, SOLID, 0),
    "M5 supply": (0xe4e4e4, 0xe4e4e4, SOLID, 0),
    "M6 supply": (0xe4e4e4, 0xe4e4e4, SOLID, 0),
    "M7 supply": (0xe4e4e4, 0xe4e4e4, SOLID, 0),
    "M2": (0xe2e6eb, 0xe2e6eb, SOLID, 0),
    "M3": (0xc6d5ea, 0xc6d5ea, SOLID, 0),
    "M4": (0xc9e4cb, 0xc9e4cb, SOLID, 0),
    "M5": (0xf2d4a4, 0xf2d4a4, SOLID, 0),
    "M6": (0xeaa9c1, 0xeaa9c1, SOLID, 0),
    "M7": (0xc4a8e0, 0xc4a8e0, SOLID, 0),
}
picture = Picture({**routing_styles, **frame_styles}, scale)
for index in cells:
    picture.shape("cell", cells[index][1])
for layer_index in routed.layer_indexes():
    info = routed.get_info(layer_index)
    style = f"M{info.layer}" + (" supply" if info.datatype == 10 else "")
    picture.top.shapes(picture.layers[style]).insert(routed_top.shapes(layer_index))
draw_outline(picture)
draw_macros(picture)
key = "    ".join(f"{label} {unit}" for label, unit in macro_key)
picture.text("text", key, die.center().x, die.bottom - picture.lines(2.7))
picture.save(args.layout, view_box)


# MARKED PICTURE
# The layout picture again, with the marked instances drawn last, over the routing and the macros.
# A standard cell is about 1 px by 1.4 px at this scale, so each marked box is grown to 4 px, which
# keeps a solid core of at least 3 px after anti-aliasing.
if args.mark is not None:
    marked_colour = 0x0a32e6
    picture.add_style("marked", (marked_colour, marked_colour, SOLID, 0))
    smallest = 4 / scale
    for box in marked:
        picture.shape("marked", box.enlarged(max(0, smallest - box.width()) / 2, max(0, smallest - box.height()) / 2))
    swatch = db.DBox(0, -picture.lines(0.35), picture.lines(1.1), picture.lines(0.35))
    y = die.top + picture.lines(1)
    picture.shape("marked", swatch.moved(die.left, y))
    picture.text("text", f"{args.mark_label} ({len(marked)})", die.left + swatch.width() + picture.letters(0.6), y, "left")
    picture.save(args.marked, view_box)


# UNITS PICTURE
unit_styles = {unit: (colours[unit], colours[unit], SOLID, 0) for group, members in groups for unit in members}
picture = Picture({**unit_styles, **frame_styles}, scale)
for index, (name, box) in cells.items():
    picture.shape(unit_of[index], box)
draw_outline(picture)
draw_macros(picture)

# Legend to the right, in data flow order, with the cell count of each unit.
left = view_box.right
y = die.top
swatch = db.DBox(0, -picture.lines(0.35), picture.lines(1.1), picture.lines(0.35))
names = {"top": "top level"}
width = max(len(names.get(unit, unit)) for group, members in groups for unit in members) + 9
for group, members in groups:
    members = [unit for unit in members if cell_count[unit]]
    if not members:
        continue
    picture.text("text", group, left, y, "left")
    y -= picture.lines(1)
    for unit in members:
        picture.shape(unit, swatch.moved(left, y))
        picture.text("text", names.get(unit, unit), left + swatch.width() + picture.letters(0.6), y, "left")
        picture.text("text", str(cell_count[unit]), left + swatch.width() + picture.letters(width), y, "right")
        y -= picture.lines(1)
    y -= picture.lines(0.5)
picture.text("text", "macros", left, y, "left")
for label, unit in macro_key:
    y -= picture.lines(1)
    picture.text("text", f"{label:8s}{unit}", left, y, "left")
picture.save(args.units, db.DBox(view_box.left, min(view_box.bottom + picture.lines(1.3), y - picture.lines(1)),
                                 left + swatch.width() + picture.letters(width + 2), view_box.top))
