#!/usr/bin/env python3
"""Windows of 10 um that sign-off's deck ran on, in one or more runs, and their share of the die."""
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)
# cut layers V1 to V8 of the kit's layer map, which the windows clip; cells reach past them
CUTS = {21, 25, 35, 45, 55, 65, 75, 85}


def window_of(path):
    """The die and the window's column and row; the deck's windows split the die evenly, with a halo of under 1 um."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    lefts, bottoms = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        elif info.layer in CUTS and info.datatype == 0 and box.width() <= 1.2 * WINDOW_UM and box.height() <= 1.2 * WINDOW_UM:
            lefts.append(round(box.left, 1))
            bottoms.append(round(box.bottom, 1))
    if die is None or not lefts:
        raise SystemExit(f"{path}: no die boundary or no cut inside one window")
    columns, rows = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    left = max(set(lefts), key=lefts.count)
    bottom = max(set(bottoms), key=bottoms.count)
    return die, (int((left + 1.0) // (die.width() / columns)), int((bottom + 1.0) // (die.height() / rows)))


def main():
    runs = sys.argv[1:]
    if not runs:
        raise SystemExit("usage: drc_coverage.py DRC_FOLDER ...")
    union = set()
    die = None
    for folder in runs:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
        if not files:
            raise SystemExit(f"{folder}: no window GDS")
        drawn = set()
        for path in files:
            die, window = window_of(path)
            drawn.add(window)
        if len(drawn) != len(files):
            raise SystemExit(f"{folder}: {len(files)} windows but {len(drawn)} places")
        union |= drawn
        columns, rows = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
        print(f"{folder}: {len(drawn)} of {columns * rows} windows")
    total = columns * rows
    print(f"drc coverage: {len(union)} of {total} windows of {WINDOW_UM:g} um judged, {100.0 * len(union) / total:.1f}% of the die "
          f"({die.width():.1f} x {die.height():.1f} um)")


if __name__ == "__main__":
    main()
