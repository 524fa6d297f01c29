#!/usr/bin/env python3
"""Print the worst setup and hold slack of two sign-off runs side by side.

Usage: python3 scripts/slack_table.py BEFORE_REPORT_JSON AFTER_REPORT_JSON

Each argument is a sign-off run's report.json. The table (reStructuredText)
gives setup and hold slack in ps for every mode and corner that the slack
check of either run lists, before, after and their difference. Exit 1 when a
report has no slack check or an item's figure cannot be read.
"""

import json
import re
import sys


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if "slack" not in checks:
        print(f"slack_table: {path} has no slack check")
        sys.exit(1)
    found = {}
    for item in checks["slack"]["items"]:
        kind, _, rest = item["name"].partition("/")
        if kind not in ("setup", "hold"):
            continue
        match = re.match(r"(-?[0-9.e+-]+) ns", item.get("text", ""))
        if not match:
            print(f"slack_table: unparsed item {item['name']}: {item.get('text')}")
            sys.exit(1)
        found[(rest, kind)] = float(match.group(1)) * 1000.0
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__.split("\n\n")[1])
        sys.exit(2)
    before = slacks(sys.argv[1])
    after = slacks(sys.argv[2])
    keys = sorted(set(before) | set(after))
    rows = [("Mode/corner", "Check", "Before (ps)", "After (ps)", "Change (ps)")]
    for key in keys:
        b = before.get(key)
        a = after.get(key)
        change = f"{a - b:+.1f}" if a is not None and b is not None else "--"
        rows.append((key[0], key[1], f"{b:+.1f}" if b is not None else "--",
                     f"{a:+.1f}" if a is not None else "--", change))
    widths = [max(len(row[i]) for row in rows) for i in range(5)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(rows[0][i].ljust(widths[i]) for i in range(5)))
    print(rule)
    for row in rows[1:]:
        print("  ".join(row[i].ljust(widths[i]) for i in range(5)))
    print(rule)


if __name__ == "__main__":
    main()
