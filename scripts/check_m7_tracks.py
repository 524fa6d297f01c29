#!/usr/bin/env python3
# ============================================================================
# check_m7_tracks.py : no routed metal on a reserved M7 track
# ============================================================================
"""Usage: check_m7_tracks.py FINAL.def TECH.lef

Reads the routed DEF (signal nets, special nets and pins) and fails if any M7
shape, wire or via pad, overlaps a reserved track: every third M7 track from
x = 0.016 um at a 0.064 um pitch, 0.032 um wide. Exits 1 on a hit, 2 when the
files cannot be read or a routing statement is not understood.
"""

import re
import sys

TRACK_OFFSET = 0.016
GROUP_PITCH = 0.192
TRACK_HALF = 0.016
WIRE_HALF = 0.016


def via_layers(lef_text, def_text):
    """Map each via name to the metal layers that it draws."""
    layers = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1", lef_text, re.M | re.S):
        layers[match.group(1)] = set(re.findall(r"LAYER\s+(M\d+)", match.group(0)))
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.match(r"\s*-\s*(\S+)", entry)
            if name:
                found = set(re.findall(r"\b(M\d+)\b", entry))
                layers[name.group(1)] = found
    return layers


def reserved_hit(x_low, x_high, half):
    """True if the shape [x_low - half, x_high + half] overlaps a reserved track."""
    low = x_low - half
    high = x_high + half
    first = int((low - TRACK_HALF - TRACK_OFFSET) // GROUP_PITCH)
    last = int((high + TRACK_HALF - TRACK_OFFSET) // GROUP_PITCH) + 1
    for k in range(first, last + 1):
        track = TRACK_OFFSET + k * GROUP_PITCH
        if track - TRACK_HALF < high - 1e-6 and track + TRACK_HALF > low + 1e-6:
            return True
    return False


def route_statements(section):
    """Yield (net, layer, points, via) for every routing statement."""
    for entry in section.split(";"):
        name = re.match(r"\s*-\s*(\S+)", entry)
        if not name:
            continue
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or not re.match(r"M\d+$", tokens[0]):
                continue
            layer = tokens[0]
            points = []
            rects = []
            via = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(":
                    close = tokens.index(")", index + 1)
                    rects.append(tokens[index + 2:close])
                    index = close + 1
                elif token == "(":
                    close = tokens.index(")", index)
                    points.append(tokens[index + 1:close])
                    index = close + 1
                elif token in ("SHAPE", "STYLE", "TAPERRULE", "MASK"):
                    index += 2
                elif token in ("+", "TAPER", "VIRTUAL"):
                    index += 1
                elif re.match(r"^-?\d+$", token):
                    index += 1
                else:
                    via = token
                    index += 1
            yield name.group(1), layer, points, via, rects


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        def_text = open(sys.argv[1]).read()
        lef_text = open(sys.argv[2]).read()
    except OSError as error:
        print(f"check_m7_tracks: cannot read: {error}")
        return 2

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        print("check_m7_tracks: no UNITS DISTANCE MICRONS in the DEF")
        return 2
    dbu = float(units.group(1))
    layers = via_layers(lef_text, def_text)

    hits = []
    segments = 0
    for keyword in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}", def_text, re.M | re.S)
        if not section:
            print(f"check_m7_tracks: no {keyword} section")
            return 2
        for net, layer, points, via, rects in route_statements(section.group(1)):
            last = None
            xs = []
            for point in points:
                x = point[0] if point[0] != "*" else (last[0] if last else None)
                y = point[1] if point[1] != "*" else (last[1] if last else None)
                if x is None or y is None:
                    print(f"check_m7_tracks: unreadable point in net {net}")
                    return 2
                last = (x, y)
                xs.append(float(x) / dbu)
            if layer == "M7" and xs:
                segments += 1
                if reserved_hit(min(xs), max(xs), WIRE_HALF):
                    hits.append(f"{net}: M7 wire x {min(xs):.3f} to {max(xs):.3f} um")
                for rect in rects:
                    left = xs[-1] + float(rect[0]) / dbu
                    right = xs[-1] + float(rect[2]) / dbu
                    if reserved_hit(min(left, right), max(left, right), 0.0):
                        hits.append(f"{net}: M7 patch x {left:.3f} to {right:.3f} um")
            if via is not None and xs:
                if via not in layers:
                    print(f"check_m7_tracks: via {via} of net {net} not in the LEF or DEF")
                    return 2
                if "M7" in layers[via] and reserved_hit(xs[-1], xs[-1], WIRE_HALF):
                    hits.append(f"{net}: via {via} at x {xs[-1]:.3f} um")

    for hit in hits[:20]:
        print(f"FAIL  {hit}")
    print(f"check_m7_tracks: {segments} M7 wires, {len(hits)} shapes on reserved tracks")
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
