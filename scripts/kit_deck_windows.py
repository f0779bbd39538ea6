import argparse
import glob
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

KIT_DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


def read_stock(path):
    rules = set()
    for line in open(path):
        rule = line.split("#")[0].strip()
        if rule:
            rules.add(rule)
    return rules


def make_windows(box, step):
    columns = math.ceil(box.width() / step)
    rows = math.ceil(box.height() / step)
    windows = []
    for row in range(rows):
        for column in range(columns):
            left = box.left + column * step
            bottom = box.bottom + row * step
            right = min(left + step, box.right)
            top = min(bottom + step, box.top)
            windows.append({
                "index": len(windows),
                "box": db.Box(left, bottom, right, top),
                "last_column": column == columns - 1,
                "last_row": row == rows - 1,
            })
    return windows


def write_window(layout, top, window, halo, path):
    clip = window["box"].enlarged(halo, halo)
    clip_region = db.Region(clip)
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(top.name)
    for layer in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec_touching(layer, clip))
        if shapes.is_empty():
            continue
        out_top.shapes(out.layer(layout.get_info(layer))).insert(shapes & clip_region)
    out.write(path)


def run_deck(window, timeout):
    report = window["report"]
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", KIT_DECK, "-rd", f"in_gds={window['gds']}", "-rd", f"report_file={report}"]
    start = time.monotonic()
    try:
        with open(window["log"], "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        window["seconds"] = time.monotonic() - start
        return f"timed out after {timeout} s"
    except OSError as error:
        return f"klayout could not start: {error}"
    window["seconds"] = time.monotonic() - start
    if result.returncode != 0:
        return f"klayout stopped with status {result.returncode}"
    if not os.path.exists(report):
        return "klayout wrote no report"
    return None


def read_report(path):
    root = ET.parse(path).getroot()
    rules = {}
    for category in root.findall("categories/category"):
        name = category.findtext("name", "").strip("'")
        rule = name.strip()
        # The kit deck files M1.S.2 under a blank name, so a blank name takes the rule from its description.
        if not rule:
            rule = category.findtext("description", "").split(":")[0].strip()
        if not rule:
            raise ValueError("a rule has neither a name nor a description")
        rules[name] = rule
    if not rules:
        raise ValueError("the report holds no rule")
    markers = []
    for item in root.findall("items/item"):
        name = item.findtext("category", "").strip("'")
        if name not in rules:
            raise ValueError(f"a marker names the unknown rule '{name}'")
        points = []
        for value in item.findall("values/value"):
            points += [(float(x), float(y)) for x, y in POINT.findall(value.text or "")]
        if not points:
            raise ValueError(f"a {rules[name]} marker has no coordinates")
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        markers.append((rules[name], item.findtext("cell", ""), (min(xs), min(ys), max(xs), max(ys))))
    return set(rules.values()), markers


def inside(window, marker_box, dbu):
    left, bottom, right, top = marker_box
    box = window["box"]
    # Twice the centre in database units, to compare without rounding. A centre on the line between two
    # windows belongs to the upper or right one, and to the die's own window on its top and right edges.
    x = round((left + right) / dbu)
    y = round((bottom + top) / dbu)
    inside_x = 2 * box.left <= x < 2 * box.right or (window["last_column"] and x == 2 * box.right)
    inside_y = 2 * box.bottom <= y < 2 * box.top or (window["last_row"] and y == 2 * box.top)
    return inside_x and inside_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out_dir")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--stock")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--near", type=float, nargs=2, metavar=("X", "Y"),
                        help="run only the window that holds this point (um) and its neighbours")
    args = parser.parse_args()
    if args.jobs < 1 or args.window <= 0 or args.halo < 0 or args.timeout <= 0:
        print("KIT DECK WINDOWS FAIL --jobs, --window and --timeout must be positive and --halo not negative")
        return 1

    # INPUTS
    stock = set()
    if args.stock:
        try:
            stock = read_stock(args.stock)
        except OSError as error:
            print(f"KIT DECK WINDOWS FAIL cannot read the stock rules: {error}")
            return 1
    if not os.path.isfile(KIT_DECK):
        print(f"KIT DECK WINDOWS FAIL no kit deck at {KIT_DECK}")
        return 1
    if not os.path.isfile(args.gds):
        print(f"KIT DECK WINDOWS FAIL no GDS at {args.gds}")
        return 1
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"KIT DECK WINDOWS FAIL cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None or top.bbox().empty():
        print(f"KIT DECK WINDOWS FAIL {args.gds} has no cell {args.top} or it is empty")
        return 1

    # WINDOWS
    dbu = layout.dbu
    windows = make_windows(top.bbox(), round(args.window / dbu))
    if args.near:
        step = round(args.window / dbu)
        point = db.Box(round(args.near[0] / dbu), round(args.near[1] / dbu), round(args.near[0] / dbu), round(args.near[1] / dbu))
        windows = [window for window in windows if window["box"].enlarged(step, step).contains(point.center())]
        if not windows:
            print(f"KIT DECK WINDOWS FAIL no window near ({args.near[0]}, {args.near[1]}) um")
            return 1
        for index, window in enumerate(windows):
            window["index"] = index
    halo = round(args.halo / dbu)
    os.makedirs(args.out_dir, exist_ok=True)
    for old_file in glob.glob(os.path.join(args.out_dir, "window_*")):
        os.remove(old_file)
    for window in windows:
        name = os.path.join(os.path.abspath(args.out_dir), f"window_{window['index']:04d}")
        window.update(gds=name + ".gds", report=name + ".lyrdb", log=name + ".log", seconds=0.0, error=None, counted=False)

    # The kit deck asks for 8 threads of its own, so every run is held to the first --jobs CPUs of this
    # process, which keeps the whole check within that many cores.
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:args.jobs])

    # CLIP AND RUN
    # Each window goes to the pool as soon as its GDS is written, so clipping overlaps the deck runs.
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = []
        for window in windows:
            try:
                write_window(layout, top, window, halo, window["gds"])
            except (RuntimeError, OSError) as error:
                window["error"] = f"window not written: {error}"
                continue
            runs.append((window, pool.submit(run_deck, window, args.timeout)))
        for window, run in runs:
            window["error"] = run.result()
    elapsed = time.monotonic() - start

    # MARKERS
    counts = {}
    first = {}
    stock_counts = {}
    halo_markers = 0
    deck_rules = set()
    marker_lines = []
    for window in windows:
        if window["error"]:
            continue
        try:
            rules, markers = read_report(window["report"])
        except (OSError, ET.ParseError, ValueError) as error:
            window["error"] = f"report not read: {error}"
            continue
        in_subcells = [(rule, cell) for rule, cell, marker_box in markers if cell != args.top]
        if in_subcells:
            rule, cell = in_subcells[0]
            window["error"] = f"a {rule} marker lies in cell '{cell}', not in the flat {args.top}"
            continue
        deck_rules.update(rules)
        for rule, cell, marker_box in markers:
            x = (marker_box[0] + marker_box[2]) / 2
            y = (marker_box[1] + marker_box[3]) / 2
            if not inside(window, marker_box, dbu):
                halo_markers += 1
            elif rule in stock:
                stock_counts[rule] = stock_counts.get(rule, 0) + 1
            else:
                counts[rule] = counts.get(rule, 0) + 1
                first.setdefault(rule, (x, y))
                marker_lines.append(f"{rule} at ({x:.3f}, {y:.3f}) um in window {window['index']}")
                window["counted"] = True

    # Flat copies are kept only for windows that failed or have counted markers, to keep the folder small.
    for window in windows:
        if not window["error"] and not window["counted"] and os.path.exists(window["gds"]):
            os.remove(window["gds"])

    # VERDICT
    lines = []
    for rule in sorted(counts):
        x, y = first[rule]
        lines.append(f"{rule}: {counts[rule]}, first at ({x:.3f}, {y:.3f}) um")
    for rule in sorted(stock_counts):
        lines.append(f"{rule}: {stock_counts[rule]}, a stock rule, not counted")
    if deck_rules:
        for rule in sorted(stock - deck_rules):
            lines.append(f"note: the stock rule {rule} is not in the kit deck")
    failed = [window for window in windows if window["error"]]
    for window in failed:
        box = window["box"]
        lines.append(f"window {window['index']} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um: {window['error']}")
    seconds = [window["seconds"] for window in windows if not window["error"]]
    lines.append(f"windows: {len(windows)} of {args.window:g} um with a {args.halo:g} um halo, {len(windows) - len(failed)} run, "
                 f"{len(failed)} failed, {halo_markers} markers in halos not counted")
    if seconds:
        lines.append(f"time: {sum(seconds) / len(seconds):.1f} s a window on average, {max(seconds):.1f} s at most, "
                     f"{elapsed:.0f} s in all with {args.jobs} jobs")
    total = sum(counts.values())
    if total or failed or not windows:
        lines.append(f"KIT DECK WINDOWS FAIL {total} markers in {len(counts)} rules, "
                     f"{len(failed)} of {len(windows)} windows not run")
    else:
        lines.append(f"KIT DECK WINDOWS PASS {len(windows)} windows, no marker beyond the stock rules")

    # SUMMARY
    with open(os.path.join(args.out_dir, "summary.txt"), "w") as summary:
        summary.write(f"kit deck {KIT_DECK} on {args.gds} ({args.top})\n")
        for line in marker_lines:
            summary.write(line + "\n")
        for window in windows:
            box = window["box"]
            state = window["error"] or "ran"
            summary.write(f"window {window['index']} ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                          f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um: {state}, {window['seconds']:.1f} s\n")
        for line in lines:
            summary.write(line + "\n")
    for line in lines:
        print(line)
    return 0 if lines[-1].startswith("KIT DECK WINDOWS PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
