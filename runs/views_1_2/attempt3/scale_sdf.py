#!/usr/bin/env python3
# Scratch script of model attempt 3 (runs/views_1_2.rst section 5); not part of the flow.
"""Scale an SDF's delays for on-chip variation: min x EARLY, max x LATE.
Usage: scale_sdf.py IN OUT"""
import re, sys
src, dst = sys.argv[1:3]
triplet = re.compile(r'\((-?[0-9.eE+-]*):(-?[0-9.eE+-]*):(-?[0-9.eE+-]*)\)')
pair = re.compile(r'\((-?[0-9.eE+-]+)::(-?[0-9.eE+-]+)\)')
def scaler(early, late):
    def f(m):
        a, b = m.group(1), m.group(2)
        return f"({float(a)*early:.4f}::{float(b)*late:.4f})"
    return f
cell = ""
intiming = False
out = open(dst, "w")
n = 0
for line in open(src):
    s = line.strip()
    if s.startswith("(CELLTYPE"):
        cell = s
    if s.startswith("(TIMINGCHECK"):
        intiming = True
    if s.startswith("(DELAY"):
        intiming = False
    if not intiming and ("IOPATH" in s or "INTERCONNECT" in s):
        if "fakeram" in cell and "IOPATH" in s:
            line = pair.sub(scaler(0.90, 1.10), line)
        else:
            line = pair.sub(scaler(0.95, 1.05), line)
        n += 1
    out.write(line)
out.close()
print(f"scaled {n} lines")
