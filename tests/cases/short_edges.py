#!/usr/bin/env python3
"""Writes the test layout for the short-edge spacing deck (signoff/decks/short_edges.drc).

Generated input: the GDS is written at test time and not committed. Each case is a pair of boxes on M1,
M2 and M3 alike (and on M5 and M7 for the tips on adjacent tracks), one case a column, and
tests/cases/short_edges.expected lists the markers the deck must give for each rule: one for every case
that breaks a rule (two for the tips on adjacent tracks, whose markers are the two tips), none for the
cases that sit at the rule.

    $PYTHON_EXE tests/cases/short_edges.py OUT.gds
"""
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30}

# name: (boxes in nm, relative to the case's origin), the rule it breaks or None
CASES = [
    # S.2: an 18 nm tip 22 nm from a 118 nm side (tip to side), and one at 25 nm
    ("tip_side_22", [(0, 0, 200, 18), (222, -50, 400, 68)], "S.2"),
    ("tip_side_25", [(0, 0, 200, 18), (225, -50, 400, 68)], None),
    # S.2: a 30 nm tip 20 nm from a long side
    ("mid_side_20", [(0, 0, 200, 30), (220, -50, 400, 80)], "S.2"),
    # S.4: two 18 nm tips 28 nm apart, and 31 nm apart
    ("tip_tip_28", [(0, 0, 200, 18), (228, 0, 400, 18)], "S.4"),
    ("tip_tip_31", [(0, 0, 200, 18), (231, 0, 400, 18)], None),
    # S.3: two 30 nm tips 26 nm apart, and 27 nm apart
    ("mid_mid_26", [(0, 0, 200, 30), (226, 0, 400, 30)], "S.3"),
    ("mid_mid_27", [(0, 0, 200, 30), (227, 0, 400, 30)], None),
    # S.5: a 30 nm tip 29 nm from an 18 nm tip, and 31 nm from it
    ("mid_tip_29", [(0, 0, 200, 30), (229, 6, 400, 24)], "S.5"),
    ("mid_tip_31", [(0, 0, 200, 30), (231, 6, 400, 24)], None),
    # S.1: two long sides 16 nm apart, and 18 nm apart
    ("side_side_16", [(0, 0, 400, 18), (0, 34, 400, 52)], "S.1"),
    ("side_side_18", [(0, 0, 400, 18), (0, 36, 400, 54)], None),
    # A 30 x 20 nm box: its own edges face inwards (30 nm edges 20 apart, 20 nm edges 30 apart), no gap
    ("inside", [(0, 0, 30, 20)], None),
]

# Vertical wires on M5 (24 nm on a 48 nm pitch) and M7 (32 nm on 64 nm): tips on adjacent tracks
VERTICAL = {"M5": (50, 24, 48), "M7": (70, 32, 64)}
VERTICAL_CASES = [
    # S.3: the top tip of one wire 30 nm below the bottom tip of a wire on the next track (two
    # markers, one a tip), and 40 nm below it
    ("adjacent_tips_30", lambda w, p: [(0, 0, w, 200), (p, 230, p + w, 400)], "S.3"),
    ("adjacent_tips_40", lambda w, p: [(0, 0, w, 200), (p, 240, p + w, 400)], None),
    # two tracks apart, and on one track (the kit's S.2): not this rule
    ("two_tracks_30", lambda w, p: [(0, 0, w, 200), (2 * p, 230, 2 * p + w, 400)], None),
    ("same_track_30", lambda w, p: [(0, 0, w, 200), (0, 230, w, 400)], None),
]

PITCH = 1000  # nm between cases


def main(out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("short_edges")
    for row, (name, number) in enumerate(LAYERS.items()):
        layer = layout.layer(number, 0)
        for column, (_, boxes, _) in enumerate(CASES):
            x0, y0 = column * PITCH, row * PITCH
            for (a, b, c, d) in boxes:
                top.shapes(layer).insert(db.Box(x0 + a, y0 + b, x0 + c, y0 + d))
    for row, (name, (number, width, pitch)) in enumerate(VERTICAL.items(), start=len(LAYERS)):
        layer = layout.layer(number, 0)
        for column, (_, boxes, _) in enumerate(VERTICAL_CASES):
            x0, y0 = column * PITCH, row * PITCH
            for (a, b, c, d) in boxes(width, pitch):
                top.shapes(layer).insert(db.Box(x0 + a, y0 + b, x0 + c, y0 + d))
    layout.write(out)


if __name__ == "__main__":
    main(sys.argv[1])
