#!/usr/bin/env python3
# ============================================================================
# slack_by_unit.py : worst setup slack and failing endpoints by unit
# ============================================================================
"""Usage: scripts/slack_by_unit.py ENDS_FILE

ENDS_FILE is the output of scripts/report_endpoints.tcl. Prints one line per
top-level instance: failing endpoints and worst slack in ps, worst first.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    worst = {}
    failing = collections.Counter()
    rows = 0
    with open(sys.argv[1], encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 5 or fields[-1] not in ("(MET)", "(VIOLATED)"):
                continue
            rows += 1
            slack = float(fields[-2])
            top = re.split(r"[./]", fields[0])[0]
            unit = re.sub(r"\\?\[\d+\\?\]", "[*]", top)
            worst[unit] = min(worst.get(unit, slack), slack)
            if slack < 0:
                failing[unit] += 1
    if rows == 0:
        sys.exit("slack_by_unit: no endpoint rows found")
    for unit in sorted(worst, key=worst.get):
        print(f"{unit:24s} {failing[unit]:6d} {worst[unit]:9.1f}")


if __name__ == "__main__":
    main()
