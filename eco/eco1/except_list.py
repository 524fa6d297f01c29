#!/usr/bin/env python3
"""Print the [frozen] except list of ECO 1 from the cells that its sweep removed.

Usage: python3 eco/eco1/except_list.py REMOVED_TXT

REMOVED_TXT is reports/.../eco1/eco1_removed.txt of flow/eco1.tcl (one
'NAME MASTER' a line). The names are printed as the frozen check prints them
(hierarchy separator '.'), as a TOML array, for signoff/uhuru_sync_eco1.toml.
"""

import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__.split("\n\n")[1])
        sys.exit(2)
    names = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                print(f"except_list: unparsed line: {line.strip()}")
                sys.exit(1)
            names.append(fields[0].replace("/", "."))
    if not names:
        print("except_list: no removed cells")
        sys.exit(1)
    names.sort()
    print("except = [")
    for start in range(0, len(names), 5):
        print("    " + ", ".join(f'"{n}"' for n in names[start:start + 5]) + ",")
    print("]")


if __name__ == "__main__":
    main()
