#!/usr/bin/env python3
"""Nets whose wires differ between two DEFs of one die, and the DRC deck's windows that hold those wires."""
import math
import re
import sys

WINDOW_UM = 10.0


def read_def(path):
    """Die box in microns and each net's routing text, with the spacing normalized."""
    die, units, nets = None, 1000, {}
    section, name, text = None, None, []
    with open(path) as channel:
        for line in channel:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if line.lstrip().startswith("- "):
                if name is not None:
                    nets[name] = " ".join(text)
                name, text = line.split()[1], []
            elif name is not None:
                text.append(" ".join(line.split()))
    if name is not None:
        nets[name] = " ".join(text)
    if die is None or not nets:
        raise SystemExit(f"{path}: no die area or no nets")
    return die, units, nets


def wire_points(text, units):
    """Points of a net's wires and vias in microns, the DEF's '*' filled in from the point before."""
    points = []
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER)|NEW", text)[1:]:
        x = y = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            x = x if px == "*" else int(px) / units
            y = y if py == "*" else int(py) / units
            if x is not None and y is not None:
                points.append((x, y))
    return points


def windows_of(points, die):
    """Windows that the straight runs between consecutive points of a net pass through."""
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    pitch_x, pitch_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows

    def index(value, origin, pitch, count):
        return min(count - 1, max(0, int((value - origin) // pitch)))

    found = set()
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[-1:]):
        if x1 != x2 and y1 != y2:
            x2, y2 = x1, y1
        for column in range(index(min(x1, x2), die[0], pitch_x, columns), index(max(x1, x2), die[0], pitch_x, columns) + 1):
            for row in range(index(min(y1, y2), die[1], pitch_y, rows), index(max(y1, y2), die[1], pitch_y, rows) + 1):
                found.add((column, row))
    return found, columns, rows


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: changed_windows.py START_DEF FINAL_DEF WINDOWS_OUT")
    die, units, start = read_def(sys.argv[1])
    final_die, final_units, final = read_def(sys.argv[2])
    if final_die != die:
        raise SystemExit("the two DEFs have different dies")
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    if not changed:
        raise SystemExit("no net's wires differ between the two DEFs")
    windows = set()
    for name in changed:
        found, columns, rows = windows_of(wire_points(final.get(name, ""), final_units) +
                                          wire_points(start.get(name, ""), units), die)
        windows |= found
    with open(sys.argv[3], "w") as channel:
        for column, row in sorted(windows):
            channel.write(f"{column} {row}\n")
    print(f"changed windows: {len(changed)} nets with other wires, in {len(windows)} of {columns * rows} windows of "
          f"{WINDOW_UM:g} um")
    for name in changed:
        print(f"  {name}")


if __name__ == "__main__":
    main()
