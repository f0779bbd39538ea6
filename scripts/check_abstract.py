import sys

lef_file, tech_lef, design = sys.argv[1:4]
size, fraction_x, fraction_y = (float(value) for value in sys.argv[4:7])
top_signal_layer = sys.argv[7]
keepout_layers = sys.argv[8:]


def fail(message):
    print(f"FAIL {message}")
    print("ABSTRACT FAIL")
    sys.exit(1)


# LAYERS
# Open over the keep-out: every layer that is neither routing nor cut, the keep-out's routing layers,
# and the cut layers that join only those. Obstructed over it by the block's own shapes alone: the
# routing layers above them up to the top signal layer, where the block's wires and straps cross the box.
layer_types = []
with open(tech_lef) as handle:
    name = None
    for line in handle:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and name is None:
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
            layer_types.append((name, words[1]))
            name = None
        elif words[:1] == ["END"] and name is not None:
            name = None
if not layer_types:
    fail(f"no layers in {tech_lef}")
routing = [name for name, kind in layer_types if kind == "ROUTING"]
for name in keepout_layers + [top_signal_layer]:
    if name not in routing:
        fail(f"{name} is no routing layer of {tech_lef}")

open_layers = []
for index, (name, kind) in enumerate(layer_types):
    if kind == "ROUTING":
        is_open = name in keepout_layers
    elif kind == "CUT":
        below = [other for other, other_kind in layer_types[:index] if other_kind == "ROUTING"][-1:]
        above = [other for other, other_kind in layer_types[index + 1:] if other_kind == "ROUTING"][:1]
        is_open = all(other in keepout_layers for other in below + above)
    else:
        is_open = True
    if is_open:
        open_layers.append(name)
highest_open = max(routing.index(name) for name in keepout_layers)
covered_layers = routing[highest_open + 1:routing.index(top_signal_layer) + 1]

# SHAPES
# (owner, layer, box) for every pin and obstruction shape of the macro, in database units.
units = 1000
width = height = None
shapes = []
with open(lef_file) as handle:
    lines = [line.split("#")[0].strip() for line in handle]
in_macro = False
owner = None
layer = None
index = 0
while index < len(lines):
    statement = lines[index]
    index += 1
    words = statement.replace(";", " ; ").split()
    if not words:
        continue
    if len(words) >= 3 and words[:2] == ["DATABASE", "MICRONS"] and not in_macro:
        units = int(float(words[2]))
    elif words[0] == "MACRO":
        in_macro = words[1] == design
    elif not in_macro:
        continue
    elif words[0] == "SIZE":
        width, height = float(words[1]), float(words[3])
    elif words[0] == "ORIGIN" and (float(words[1]) or float(words[2])):
        fail(f"the abstract has its origin at {words[1]} {words[2]}, not at 0 0")
    elif words[0] == "PIN":
        owner = f"pin {words[1]}"
    elif words[0] == "OBS":
        owner = "OBS"
        layer = None
    elif words[0] == "PORT":
        layer = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] in ("RECT", "POLYGON"):
        while ";" not in words and index < len(lines):
            words += lines[index].replace(";", " ; ").split()
            index += 1
        values = [round(float(word) * units) for word in words[1:words.index(";")] if word != "MASK"]
        if words[1] == "MASK":
            values = values[1:]
        xs, ys = values[0::2], values[1::2]
        if layer is None or not xs or len(xs) != len(ys):
            fail(f"cannot read '{' '.join(words)}' in {owner}")
        shapes.append((owner, layer, (min(xs), min(ys), max(xs), max(ys))))
    elif words[0] == "VIA":
        fail(f"a via in {owner} is not read by this check")
    elif words[0] == "END" and len(words) > 1 and words[1] == design:
        in_macro = False

if width is None:
    fail(f"no macro {design} with a size in {lef_file}")
if not shapes:
    fail(f"no pin or obstruction shapes in {lef_file}")
unknown = sorted({layer for _, layer, _ in shapes} - {name for name, _ in layer_types})
if unknown:
    fail(f"{' '.join(unknown)}: not layers of {tech_lef}")

# KEEP-OUT
half = round(size / 2 * units)
center_x, center_y = round(width * fraction_x * units), round(height * fraction_y * units)
keepout = (center_x - half, center_y - half, center_x + half, center_y + half)
print(f"keep-out {' '.join(f'{value / units:g}' for value in keepout)} um in {design} ({width:g} x {height:g} um)")


def overlaps(box):
    return box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]


failures = 0
used_layers = [name for name, _ in layer_types if any(layer == name for _, layer, _ in shapes)]
for name in used_layers:
    if name not in open_layers:
        continue
    inside = [(owner, box) for owner, layer, box in shapes if layer == name and overlaps(box)]
    if inside:
        owner, box = inside[0]
        print(f"FAIL {name}: {len(inside)} shapes in the keep-out, first in {owner} at "
              f"{' '.join(f'{value / units:g}' for value in box)}")
        failures += 1
    else:
        print(f"PASS {name}: open over the keep-out")
# M6 and M7 show the block's own wires and straps over the box, and leave the rest of it free.
for name in covered_layers:
    over = [box for owner, layer, box in shapes if owner == "OBS" and layer == name and overlaps(box)]
    whole = [box for box in over if box[0] <= keepout[0] and box[1] <= keepout[1] and keepout[2] <= box[2] and keepout[3] <= box[3]]
    if not over:
        print(f"FAIL {name}: no obstruction over the keep-out")
        failures += 1
    elif whole:
        print(f"FAIL {name}: one obstruction covers the whole keep-out, so no track over it is free")
        failures += 1
    else:
        print(f"PASS {name}: {len(over)} obstructions over the keep-out, the block's own shapes")

if failures:
    print(f"ABSTRACT FAIL {failures} layers")
    sys.exit(1)
print("ABSTRACT PASS")
