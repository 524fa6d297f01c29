#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance to an extraction.

Usage: rc_fit.py ROUTED.def EXTRACTED.spef [--nets N]

Reads each signal net's routed length per layer (and via count) from the
DEF, and its extracted total capacitance and summed resistance from the
SPEF, then solves least squares for capacitance per um and resistance per
um on M2 to M7. Prints the fit next to the flow's per-layer values, and
the nets whose extraction is furthest below the fit.
"""
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def clean(name):
    return name.replace("\\", "").replace("|", "/")


def read_def(path):
    """Net name -> (length per layer in um, vias)."""
    nets = {}
    units = 1000.0
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = clean(text.split()[1])
                nets[name] = [np.zeros(len(LAYERS)), 0]
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(M\d)\s+(.*)", text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            if layer not in LAYERS:
                continue
            points = POINT.findall(rest)
            after = POINT.sub("", rest).split()
            if len(points) == 1 and after and not after[0].startswith(";"):
                nets[name][1] += 1
                continue
            x0, y0 = None, None
            for xs, ys in points:
                x = x0 if xs == "*" else int(xs)
                y = y0 if ys == "*" else int(ys)
                if x0 is not None:
                    nets[name][0][LAYERS.index(layer)] += (abs(x - x0) + abs(y - y0)) / units
                x0, y0 = x, y
            if after and re.match(r"VIA|V\d", after[0]):
                nets[name][1] += 1
    return nets


def read_spef(path):
    """Net name -> (total capacitance in fF, summed resistance in ohm)."""
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = clean(names.get(key, key))
                nets[current] = [float(cap) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[current][1] += float(fields[3])
            elif line.startswith("*") and current is None and len(line.split()) == 2:
                key, name = line.split()
                if key[1:].isdigit():
                    names[key] = name
    return nets


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    routes = read_def(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    common = [n for n in routes if n in extracted and routes[n][0].sum() > 0]
    if len(common) < 1000:
        sys.exit(f"rc_fit: only {len(common)} nets found in both files")
    lengths = np.array([routes[n][0] for n in common])
    vias = np.array([routes[n][1] for n in common], dtype=float)
    caps = np.array([extracted[n][0] for n in common])
    res = np.array([extracted[n][1] for n in common])
    columns = [i for i in range(len(LAYERS)) if lengths[:, i].sum() > 100.0]
    matrix = np.column_stack([lengths[:, columns], vias])
    cap_fit = np.linalg.lstsq(matrix, caps, rcond=None)[0]
    res_fit = np.linalg.lstsq(matrix, res, rcond=None)[0]
    print(f"rc_fit: {len(common)} nets, {lengths.sum():.0f} um routed")
    print("layer   length_um   C_fF_per_um   R_ohm_per_um")
    for slot, i in enumerate(columns):
        print(f"{LAYERS[i]:5s} {lengths[:, i].sum():11.0f} {cap_fit[slot]:13.4f} {res_fit[slot]:14.2f}")
    print(f"via   {vias.sum():11.0f} {cap_fit[-1]:13.4f} {res_fit[-1]:14.2f}   (per via)")
    model = matrix @ cap_fit
    print(f"capacitance residual: rms {np.sqrt(np.mean((caps - model) ** 2)):.3f} fF")
    # Long nets, where the estimate matters most for hold
    total = lengths.sum(axis=1)
    long_nets = total > 50.0
    ratio = caps[long_nets] / np.maximum(model[long_nets], 1e-6)
    print(f"nets over 50 um: {long_nets.sum()}, extracted/fit C ratio median {np.median(ratio):.3f}, "
          f"10th percentile {np.percentile(ratio, 10):.3f}")
    for name in sys.argv[3:]:
        if name in routes and name in extracted:
            print(f"{name}: length {routes[name][0].round(1).tolist()} um, vias {routes[name][1]}, "
                  f"C {extracted[name][0]:.2f} fF, R {extracted[name][1]:.0f} ohm")


if __name__ == "__main__":
    main()
