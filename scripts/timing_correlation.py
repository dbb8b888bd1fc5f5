#!/usr/bin/env python3
"""Flow against sign-off: the worst setup and hold endpoints of a level at one corner."""
import sys


def flow_slacks(path):
    found = {"setup": {}, "hold": {}}
    with open(path) as rows:
        for row in rows:
            check, endpoint, slack = row.rstrip("\n").split("\t")
            found[check][endpoint] = min(float(slack), found[check].get(endpoint, float("inf")))
    return found


def signoff_slacks(path):
    found = {"setup": {}, "hold": {}}
    with open(path) as rows:
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            check = "setup" if fields[1] == "max" else "hold"
            endpoint, slack = fields[5], float(fields[4]) * 1000.0
            found[check][endpoint] = min(slack, found[check].get(endpoint, float("inf")))
    return found


def main():
    level, corner, flow_file, signoff_file, count, tolerance = sys.argv[1:7]
    count, tolerance = int(count), float(tolerance)
    flow, signoff = flow_slacks(flow_file), signoff_slacks(signoff_file)
    misses = 0
    for check in ("setup", "hold"):
        worst = sorted(flow[check].items(), key=lambda item: item[1])[:count]
        if len(worst) < count or not signoff[check]:
            print(f"{level} {corner} {check}: {len(worst)} flow endpoints, {len(signoff[check])} sign-off endpoints")
            misses += 1
            continue
        for endpoint, slack in worst:
            other = signoff[check].get(endpoint)
            if other is None:
                print(f"{level}\t{corner}\t{check}\t{endpoint}\t{slack:.1f}\tmissing\t-")
                misses += 1
                continue
            gap = slack - other
            mark = "" if abs(gap) <= tolerance else "\tover"
            misses += abs(gap) > tolerance
            print(f"{level}\t{corner}\t{check}\t{endpoint}\t{slack:.1f}\t{other:.1f}\t{gap:+.1f}{mark}")
    print(f"correlation {level} {corner}: {misses} of {2 * count} endpoints missing or over {tolerance} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
