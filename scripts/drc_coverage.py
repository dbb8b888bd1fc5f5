#!/usr/bin/env python3
"""Windows of 10 um that sign-off's deck ran on, in one or more runs, their share of the die, and which of a list of
windows they judged."""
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


HALO_UM = 1.0


def place(xs, ys, die):
    """Column and row of the one window whose area with its halo holds every point; among several, the one that
    holds the most points without the halo."""
    columns, rows = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows

    def best(values, pitch, count):
        fits = [index for index in range(count)
                if min(values) >= index * pitch - HALO_UM and max(values) <= (index + 1) * pitch + HALO_UM]
        if not fits:
            return None
        return max(fits, key=lambda index: sum(index * pitch <= value < (index + 1) * pitch for value in values))

    column, row = best(xs, pitch_x, columns), best(ys, pitch_y, rows)
    return None if column is None or row is None else (column, row)


def window_of(path):
    """The die and the window's column and row, from the cut shapes that the window clips; cells reach past them."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        elif info.layer in CUTS and info.datatype == 0 and box.width() <= 1.2 * WINDOW_UM and box.height() <= 1.2 * WINDOW_UM:
            xs += [box.left, box.right]
            ys += [box.bottom, box.top]
    if die is None or not xs:
        raise SystemExit(f"{path}: no die boundary or no cut inside one window")
    window = place(xs, ys, die)
    if window is None:
        raise SystemExit(f"{path}: cut shapes spread over more than one window")
    return die, window


def window_of_report(path, die):
    """The window's column and row from the markers of its report, for a run whose window GDS files are gone."""
    text = open(path).read()
    points = re.findall(r"<value>[a-z-]+: \(([-\d.]+),([-\d.]+)", text)
    if not points:
        raise SystemExit(f"{path}: no marker to place the window by")
    window = place([float(x) for x, _ in points], [float(y) for _, y in points], die)
    if window is None:
        raise SystemExit(f"{path}: markers spread over more than one window")
    return window


def windows_by_name(folder, pattern):
    return sorted(glob.glob(os.path.join(folder, pattern)), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))


def main():
    runs = sys.argv[1:]
    listed = None
    if runs[:1] == ["--windows"]:
        if len(runs) < 2:
            raise SystemExit("--windows wants a file of windows, one 'column row' a line")
        with open(runs[1]) as channel:
            listed = {tuple(int(value) for value in line.split()) for line in channel if line.strip()}
        if not listed:
            raise SystemExit(f"{runs[1]}: no windows listed")
        runs = runs[2:]
    if not runs:
        raise SystemExit("usage: drc_coverage.py [--windows FILE] DRC_FOLDER ...")
    union = set()
    counts = []
    judged_by = {}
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
        counts.append(len(drawn))
        for window in drawn:
            judged_by.setdefault(window, []).append(folder)
        columns, rows = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
        print(f"{folder}: {len(drawn)} of {columns * rows} windows{'' if files[0].endswith('.gds') else ', placed by their markers'}")
    total = columns * rows
    print(f"drc coverage: {len(union)} of {total} windows of {WINDOW_UM:g} um judged, {100.0 * len(union) / total:.1f}% of the die "
          f"({die.width():.1f} x {die.height():.1f} um)")

    # against draws that were independent and even over the die, and where the overlap leaves windows out
    missed = 1.0
    for count in counts:
        missed *= 1.0 - count / total
    print(f"independent draws of the same sizes would judge {total * (1.0 - missed):.0f} windows, {100.0 * (1.0 - missed):.1f}%")
    print("windows judged (#) and unchecked (.), north row first, west to east:")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in union else "." for column in range(columns)))

    # the listed windows, such as those that hold a change's wires
    if listed is not None:
        outside = [window for window in listed if window[0] >= columns or window[1] >= rows]
        if outside:
            raise SystemExit(f"listed windows outside the die: {sorted(outside)}")
        judged = sorted(window for window in listed if window in union)
        print(f"listed windows: {len(judged)} of {len(listed)} judged")
        for window in sorted(listed):
            runs_of = judged_by.get(window, [])
            print(f"  window {window[0]} {window[1]}: " + (", ".join(run.rstrip('/') for run in runs_of)
                                                           if runs_of else "unchecked"))


if __name__ == "__main__":
    main()
