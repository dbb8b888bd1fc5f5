import hashlib
import json
import sys
from pathlib import Path

CORNERS = [("SS", "slow"), ("FF", "fast")]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_PARTS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
GROUPS = ["registers", "spare registers", "tile pins", "bank pins"]
BANK_MW = 1.5
TOLERANCE_MW = 1e-4


def refuse(message):
    print(f"clock figures: {message}")
    sys.exit(1)


def require(*paths):
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            refuse(f"missing {path}")


def number_or_none(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_records(path):
    records = {"cells": [], "holds": [], "arrivals": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        values = [number_or_none(field) for field in fields]
        if ended:
            refuse(f"line {number} of {path} after its end: {line!r}")
        if kind == "layout" and len(fields) == 3 and fields[2].isdigit():
            records["instances"] = int(fields[2])
        elif kind == "cell" and len(fields) == 6 and fields[2] in ("buffer", "inverter", "gate") and values[5] is not None:
            records["cells"].append((fields[1], fields[2], fields[3], fields[4], values[5]))
        elif kind == "hold" and len(fields) == 4 and values[3] is not None:
            records["holds"].append((fields[1], fields[2], values[3]))
        elif kind == "arrival" and len(fields) == 9 and fields[2] in GROUPS and fields[3].isdigit() and None not in values[4:7]:
            records["arrivals"][(fields[1], fields[2])] = (int(fields[3]), *values[4:7], fields[7], fields[8])
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            refuse(f"unparsed line {number} of {path}: {line!r}")
    if not ended:
        refuse(f"{path} has no end line")
    if "instances" not in records:
        refuse(f"{path} names no layout")
    return records


def read_power(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        refuse(f"{path} has the header {lines[0] if lines else ''!r}, not {' '.join(POWER_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        values = [number_or_none(field) for field in fields[2:]]
        if len(fields) != len(POWER_COLUMNS) or None in values:
            refuse(f"unparsed line {number} of {path}: {line!r}")
        if fields[0] in rows:
            refuse(f"{path} holds {fields[0]} twice")
        rows[fields[0]] = (fields[1], *values)
    return rows


def main():
    if len(sys.argv) not in (7, 8):
        refuse("usage: clock_figures.py LEVEL LAYOUT_DEF RECORDS_DIR SIGNOFF_DIR POWER_TABLE OUTPUT [TILE_REPORT]")
    level = sys.argv[1]
    layout_def, records_dir, signoff_dir, power_table, output = (Path(value) for value in sys.argv[2:7])
    tile_report = Path(sys.argv[7]) if len(sys.argv) == 8 else None
    report_path = signoff_dir / "report.json"
    record_paths = [records_dir / f"clock_{corner}.txt" for _, corner in CORNERS]
    require(layout_def, *record_paths, power_table, report_path, *([tile_report] if tile_report else []))

    # both corners traced the same trees
    corners = [read_records(path) for path in record_paths]
    first = corners[0]
    for other, path in zip(corners[1:], record_paths[1:]):
        if (other["cells"], other["holds"], other["instances"]) != (first["cells"], first["holds"], first["instances"]):
            refuse(f"{path} traced other clock cells than {record_paths[0]}")
        if set(other["arrivals"]) != set(first["arrivals"]):
            refuse(f"{path} has other sink groups than {record_paths[0]}")
    clocks = sorted({clock for clock, *_ in first["cells"]} | {clock for clock, _ in first["arrivals"]})
    for clock in clocks:
        if not any(key[0] == clock for key in first["arrivals"]):
            refuse(f"no sinks of {clock}")

    # the sign-off run must be of this layout
    report = json.loads(report_path.read_text())
    digest = hashlib.sha256(layout_def.read_bytes()).hexdigest()
    # a change's run also names the released layout that it started from, in a folder of another name
    judged = [value for key, value in report.get("inputs", {}).items() if key.endswith(f"{layout_def.parent.name}/final.def")]
    if not judged:
        refuse(f"{report_path} names no final.def of {layout_def.parent.name} among its inputs")
    if judged != [digest]:
        refuse(f"{report_path} judged a final.def of sha256 {judged[0]}, the layout's is {digest}")
    figures = report.get("figures", {})
    for name in ["power_mw", "clock_power_mw", *REPORT_PARTS]:
        if not isinstance(figures.get(name), (int, float)):
            refuse(f"{report_path} has no figure {name}")

    # power split by the names of the traced cells
    rows = read_power(power_table)
    parts = {}
    for clock, kind, name, master, area in first["cells"]:
        parts[name] = f"clock network {clock}"
        if name not in rows:
            refuse(f"{power_table} has no row for the {clock} clock cell {name}")
    for name, master, area in first["holds"]:
        parts.setdefault(name, "hold buffers")
    for name in rows:
        if name.startswith("spare_"):
            parts.setdefault(name, "spare cells")
        if name not in rows:
            refuse(f"{power_table} has no row for the hold buffer {name}")
    if len(rows) != first["instances"]:
        refuse(f"{power_table} holds {len(rows)} instances, the layout {first['instances']}")
    part_names = [f"clock network {clock}" for clock in clocks] + ["hold buffers", "spare cells", "rest"]
    sums = {part: [0, 0.0, 0.0, 0.0, 0.0] for part in part_names}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        entry = sums[parts.get(name, "rest")]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value * 1e3
    totals = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    table_mw = sum(value * 1e3 for row in rows.values() for value in row[1:4])
    report_mw = sum(figures[name] for name in REPORT_PARTS)
    if abs(table_mw - totals[4]) > TOLERANCE_MW:
        refuse(f"the total_w column of {power_table} sums to {totals[4]:.4f} mW, its other columns to {table_mw:.4f} mW")
    if abs(totals[4] - report_mw) > TOLERANCE_MW:
        refuse(f"{power_table} sums to {totals[4]:.4f} mW, {report_path} to {report_mw:.4f} mW of internal, switching and leakage")

    lines = [f"clock figures of {level}", ""]
    lines.append(f"layout   {layout_def.parent}/final.odb, final.def sha256 {digest[:12]}, final.spef")
    lines.append(f"sign-off {signoff_dir} (verdict {report.get('verdict', '?')}, signoff {report.get('version', '?')})")
    lines.append("timing   mode func, SS at the slow corner and FF at the fast corner, each in a session of its own")
    lines.append("")

    # clock cells
    lines.append("Clock network cells (um2)")
    lines.append(f"{'clock':<8} {'buffers':>7} {'inverters':>9} {'area':>8} {'gates':>5} {'area':>7} {'sinks':>6}")
    for clock in clocks:
        chosen = [cell for cell in first["cells"] if cell[0] == clock]
        drivers = [cell for cell in chosen if cell[1] in ("buffer", "inverter")]
        gates = [cell for cell in chosen if cell[1] == "gate"]
        count = sum(first["arrivals"][key][0] for key in first["arrivals"] if key[0] == clock)
        lines.append(f"{clock:<8} {sum(cell[1] == 'buffer' for cell in chosen):>7} {sum(cell[1] == 'inverter' for cell in chosen):>9} "
                     f"{sum(cell[4] for cell in drivers):>8.1f} {len(gates):>5} {sum(cell[4] for cell in gates):>7.1f} {count:>6}")
    on_trees = sum(name in parts and parts[name].startswith("clock") for name, *_ in first["holds"])
    lines.append(f"hold buffers (named hold*): {len(first['holds'])}, {sum(hold[2] for hold in first['holds']):.1f} um2, "
                 f"{on_trees} of them on a clock tree")
    lines.append("")

    # arrival by sink group
    lines.append("Clock arrival at the sinks, rising edge, mean of early and late (ps)")
    lines.append(f"{'corner':<6} {'clock':<8} {'sinks':<15} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}  earliest, latest")
    for (label, _), records in zip(CORNERS, corners):
        for clock in clocks:
            for group in GROUPS:
                if (clock, group) not in records["arrivals"]:
                    continue
                count, low, mean, high, early_pin, late_pin = records["arrivals"][(clock, group)]
                lines.append(f"{label:<6} {clock:<8} {group:<15} {count:>6} {low:>7.1f} {mean:>7.1f} {high:>7.1f} "
                             f"{high - low:>6.1f}  {early_pin}, {late_pin}")
    lines.append("")

    # power split
    lines.append(f"Power in the sign-off run at the typical corner over its workload, {power_table.name} (mW)")
    lines.append(f"{'part':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}")
    for part in part_names:
        count, internal, switching, leakage, total = sums[part]
        lines.append(f"{part:<22} {count:>7} {internal:>9.4f} {switching:>9.4f} {leakage:>8.4f} {total:>8.4f}")
    lines.append(f"{'instances total':<22} {totals[0]:>7} {totals[1]:>9.4f} {totals[2]:>9.4f} {totals[3]:>8.4f} {totals[4]:>8.4f}")
    banks = sum(row[0] == "fakeregfile_128x64" for row in rows.values())
    rest = figures["power_mw"] - totals[4] - banks * BANK_MW
    detail = f"instances {totals[4]:.3f}" + (f" + banks {banks} x {BANK_MW}" if banks else "")
    if tile_report:
        tile_figures = json.loads(tile_report.read_text()).get("figures", {})
        if not isinstance(tile_figures.get("power_mw"), (int, float)):
            refuse(f"{tile_report} has no figure power_mw")
        tiles = sum(row[0] == "fma_slot" for row in rows.values())
        rest -= tiles * tile_figures["power_mw"]
        detail += f" + tiles {tiles} x {tile_figures['power_mw']:.3f} (their own sign-off run)"
    lines.append(f"report power_mw {figures['power_mw']:.3f} = {detail}, {round(rest, 3) + 0.0:+.3f} not accounted")
    lines.append(f"report clock_power_mw {figures['clock_power_mw']:.3f}")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")


main()
