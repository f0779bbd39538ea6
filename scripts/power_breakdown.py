import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# GROUPS
# The first rule that matches an instance decides its group, and an instance that no rule matches is
# combinational logic. Cell rules come first, so a register or clock gate whose name holds "hold" stays
# what its cell is.
RULES = [
    ("macros", "cell", r"^fake"),
    ("physical cells", "cell", r"^(TAPCELL|FILLER|DECAP)"),
    ("clock gates", "cell", r"^ICG"),
    ("registers", "cell", r"^(SDF|DFF)"),
    ("hold buffers", "cell", r"^HB"),
    ("clock dummy loads", "name", r"^clkload\d+$"),
    ("clock buffers", "name", r"^(clkbuf_|clkinv_|delaybuf_|macro_clock_buffer_)"),
    ("hold buffers", "name", r"^hold(\d+|_leftover\d*)$|_hold\d+$"),
    ("port buffers", "name", r"^(port_buffer_|scan_out_buffer_)"),
    ("other repair buffers", "name", r"^(place|rebuffer|split|wire|load_slew|clone|max_cap|max_length|fanout|gain)\d+$"),
]
ORDER = ["clock buffers", "clock dummy loads", "clock gates", "registers", "hold buffers", "port buffers",
         "other repair buffers", "combinational logic", "macros", "physical cells"]
BLOCK_GROUPS = [group for group in ORDER if group != "macros"]
SIGNOFF_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]
TOLERANCE_MW = 0.0001


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def classify(name, cell):
    for group, field, pattern in RULES:
        if re.search(pattern, cell if field == "cell" else name):
            return group
    return "combinational logic"


def read_register_split(path):
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["FIGURE"]:
                if len(words) != 3:
                    fail(f"{path}: unreadable line: {line.strip()}")
                figures[words[1]] = float(words[2])
    for key in ("register_internal_mw", "register_clock_internal_mw", "clock_net_switching_mw"):
        if key not in figures:
            fail(f"{path}: no {key}")
    return figures


parser = argparse.ArgumentParser(description="Sign-off power of a finished block by group of instances")
parser.add_argument("signoff_dir", help="sign-off run folder with report.json and power/instances.tsv")
parser.add_argument("--limits", default="signoff/mariner_trr.limits.toml", help="limits file with [power] macro_mw")
parser.add_argument("--registers", help="output of scripts/register_clock_power.tcl, to split the registers' internal power")
arguments = parser.parse_args()
signoff_dir = Path(arguments.signoff_dir)

# SIGN-OFF FIGURES
try:
    report = json.loads((signoff_dir / "report.json").read_text())
except (OSError, ValueError) as error:
    fail(f"{signoff_dir / 'report.json'}: {error}")
figures = report.get("figures", {})
missing = [key for key in SIGNOFF_FIGURES if not isinstance(figures.get(key), (int, float))]
if missing:
    fail(f"{signoff_dir / 'report.json'}: no figure {', '.join(missing)}")
signoff = {key: float(figures[key]) for key in SIGNOFF_FIGURES}

try:
    stated = tomllib.loads(Path(arguments.limits).read_text())["power"]["macro_mw"]
except (OSError, ValueError, KeyError) as error:
    fail(f"{arguments.limits}: no [power] macro_mw ({error})")

# INSTANCES
# Power in the table is in W, at TT on the workload, as the sign-off computed it.
groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in ORDER}
masters = {}
buffers_in_logic = 0
path = signoff_dir / "power" / "instances.tsv"
try:
    handle = open(path)
except OSError as error:
    fail(f"{path}: {error}")
with handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header {header}")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
            fail(f"{path}:{number}: fields do not add up: {line.strip()}")
        group = classify(name, cell)
        row = groups[group]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            row[index] += value * 1e3
        if group == "macros":
            masters[cell] = masters.get(cell, 0) + 1
        if group == "combinational logic" and re.match(r"^(BUF|INV|CKINV)", cell):
            buffers_in_logic += 1
if not sum(row[0] for row in groups.values()):
    fail(f"{path}: no instances")

unstated = sorted(set(masters) - set(stated))
if unstated:
    fail(f"{arguments.limits}: no stated power for macro {', '.join(unstated)}")
stated_mw = sum(stated[master] * count for master, count in masters.items())

# REPORT
split = read_register_split(arguments.registers) if arguments.registers else None

print(f"Power breakdown of {signoff_dir} ({report.get('name', '?')}, verdict {report.get('verdict', '?')})")
print("Per-instance power from power/instances.tsv, at TT on the workload, in mW.")
print()
print("Rules, first match decides (an instance that matches none is combinational logic):")
for group, field, pattern in RULES:
    print(f"  {group:22s} {field:5s} {pattern}")
print()

print("Sign-off figures as given (report.json):")
for key in SIGNOFF_FIGURES:
    print(f"  {key:26s} {signoff[key]:9.3f}")
print(f"  {'power_mw - macro_power_mw':26s} {signoff['power_mw'] - signoff['macro_power_mw']:9.3f}")
print()


def table_row(label, count, internal, switching, leakage, total):
    count_text = "" if count is None else str(count)
    print(f"  {label:34s} {count_text:>7s} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}")


print(f"  {'group':34s} {'count':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
for group in ORDER:
    table_row(group, *groups[group])
    if group == "registers" and split:
        count, internal, switching, leakage, total = groups[group]
        clock = split["register_clock_internal_mw"]
        table_row("  register clock pins", None, clock, 0.0, 0.0, clock)
        table_row("  register data", None, internal - clock, switching, 0.0, internal - clock + switching)
        table_row("  register leakage", None, 0.0, 0.0, leakage, leakage)
    if group == "combinational logic":
        print(f"  {'':34s} of which {buffers_in_logic} BUF or INV cells")

if split:
    print()
    print("  Switching of the clock nets, in clock buffers and clock gates above, shared out by capacitance:")
    for key, value in split.items():
        if key.startswith("clock_net_") and key != "clock_net_switching_mw":
            print(f"    {key[len('clock_net_'):-len('_switching_mw')].replace('_', ' '):32s} {value:9.3f}")
    print(f"    {'total':32s} {split['clock_net_switching_mw']:9.3f}")

block = [sum(groups[group][index] for group in BLOCK_GROUPS) for index in range(5)]
every = [block[index] + groups["macros"][index] for index in range(5)]
print()
table_row("block's own (all but macros)", *block)
table_row("all instances", *every)
print(f"  macros stated in {arguments.limits} [power] macro_mw: "
      + ", ".join(f"{count} x {master} {stated[master]} mW" for master, count in sorted(masters.items()))
      + f", {stated_mw:.3f} mW")
print()

# CHECKS
checks = [
    ("internal", every[1], signoff["internal_power_mw"]),
    ("switching", every[2], signoff["switching_power_mw"]),
    ("leakage", every[3], signoff["leakage_power_mw"]),
    ("all instances + stated macros against power_mw", every[4] + stated_mw, signoff["power_mw"]),
    ("macros + stated against macro_power_mw", groups["macros"][4] + stated_mw, signoff["macro_power_mw"]),
    ("block's own against power_mw - macro_power_mw", block[4], signoff["power_mw"] - signoff["macro_power_mw"]),
]
if split:
    checks.append((f"registers' internal in {Path(arguments.registers).name}", split["register_internal_mw"],
                   groups["registers"][1]))
    checks.append(("clock net switching against clock buffers + gates", split["clock_net_switching_mw"],
                   groups["clock buffers"][2] + groups["clock gates"][2]))
failed = 0
print("Sums against the sign-off:")
for label, ours, theirs in checks:
    difference = ours - theirs
    verdict = "ok" if abs(difference) <= TOLERANCE_MW else "FAIL"
    failed += verdict == "FAIL"
    print(f"  {label:52s} {ours:9.3f} {theirs:9.3f} difference {difference:+.4f} {verdict}")
print()

print("For comparison with the sign-off's own groups:")
clock = sum(groups[group][4] for group in ("clock buffers", "clock dummy loads", "clock gates"))
print(f"  clock buffers + dummy loads + clock gates {clock:9.3f}  clock_power_mw      {signoff['clock_power_mw']:9.3f}")
print(f"  registers                                 {groups['registers'][4]:9.3f}"
      f"  sequential_power_mw {signoff['sequential_power_mw']:9.3f}")

if failed:
    fail(f"{failed} sums differ from the sign-off by more than {TOLERANCE_MW} mW")
print("BREAKDOWN DONE")
