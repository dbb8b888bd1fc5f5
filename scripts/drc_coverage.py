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


def window_of_report(path, die):
    """The window's column and row from the markers of its report, for a run whose window GDS files are gone.
    Every marker of a window lies within the window or its halo of under 1 um, so most of them fall in its own
    column and row, and together they span little more than one window."""
    text = open(path).read()
    points = re.findall(r"<value>[a-z-]+: \(([-\d.]+),([-\d.]+)", text)
    if not points:
        raise SystemExit(f"{path}: no marker to place the window by")
    columns, rows = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    places = [(min(int(float(x) // (die.width() / columns)), columns - 1), min(int(float(y) // (die.height() / rows)), rows - 1))
              for x, y in points]
    place = max(set(places), key=places.count)
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    if places.count(place) <= len(places) / 2 or max(xs) - min(xs) > WINDOW_UM + 2.0 or max(ys) - min(ys) > WINDOW_UM + 2.0:
        raise SystemExit(f"{path}: markers spread over {len(set(places))} windows")
    return place


def windows_by_name(folder, pattern):
    return sorted(glob.glob(os.path.join(folder, pattern)), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))


def main():
    runs = sys.argv[1:]
    if not runs:
        raise SystemExit("usage: drc_coverage.py DRC_FOLDER ...")
    union = set()
    die = None
    # folders with window GDS files first, since the die comes from them
    runs.sort(key=lambda folder: not windows_by_name(folder, "window*.gds"))
    for folder in runs:
        files = windows_by_name(folder, "window*.gds")
        drawn = set()
        if files:
            for path in files:
                die, window = window_of(path)
                drawn.add(window)
        else:
            files = windows_by_name(folder, "window*.lyrdb")
            if not files:
                raise SystemExit(f"{folder}: no window GDS and no window report")
            if die is None:
                raise SystemExit(f"{folder}: no window GDS, and no other folder gives the die")
            for path in files:
                drawn.add(window_of_report(path, die))
        if len(drawn) != len(files):
            raise SystemExit(f"{folder}: {len(files)} windows but {len(drawn)} places")
        union |= drawn
        columns, rows = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
        print(f"{folder}: {len(drawn)} of {columns * rows} windows{'' if files[0].endswith('.gds') else ', placed by their markers'}")
    total = columns * rows
    print(f"drc coverage: {len(union)} of {total} windows of {WINDOW_UM:g} um judged, {100.0 * len(union) / total:.1f}% of the die "
          f"({die.width():.1f} x {die.height():.1f} um)")


if __name__ == "__main__":
    main()
