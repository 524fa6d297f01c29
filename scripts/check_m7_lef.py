#!/usr/bin/env python3
# ============================================================================
# check_m7_lef.py : abstract LEF keeps reserved M7 tracks open
# ============================================================================
"""Usage: check_m7_lef.py BLOCK.lef

Reads the one MACRO of a block's abstract LEF and fails if any M7 shape of
its OBS or PIN sections overlaps a reserved track: every third M7 track from
x = 0.016 um at a 0.064 um pitch, 0.032 um wide (check_m7_tracks.py). Prints
the M7 shape counts and the nearest shape's clearance to a reserved wire.
Exits 1 on an overlap or when M7 has no OBS shape, 2 when the file cannot be read, a statement inside
a geometry is not understood, or the MACRO or its OBS section is missing.
"""

import re
import sys

from check_m7_tracks import GROUP_PITCH, TRACK_HALF, TRACK_OFFSET, reserved_hit


class LefError(Exception):
    """A LEF statement that the check does not understand."""


def clearance(x_low, x_high):
    """Distance from [x_low, x_high] to the nearest reserved wire, 0 if touching."""
    k = round((0.5 * (x_low + x_high) - TRACK_OFFSET) / GROUP_PITCH)
    best = None
    for index in range(k - 1, k + 2):
        track = TRACK_OFFSET + index * GROUP_PITCH
        gap = max(track - TRACK_HALF - x_high, x_low - track - TRACK_HALF, 0.0)
        best = gap if best is None else min(best, gap)
    return best


def geometry(lines, where):
    """Yield (layer, x_low, x_high) for each RECT or POLYGON of a geometry."""
    layer = None
    for number, line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [w for w in words[1:] if w != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                xs = [float(v) for v in values[0::2]]
            except ValueError:
                raise LefError(f"line {number}: cannot read {keyword} in {where}")
            if layer is None or len(values) < 4 or len(values) % 2:
                raise LefError(f"line {number}: {keyword} without layer or corners in {where}")
            yield layer, min(xs), max(xs)
        elif keyword in ("PORT", "CLASS"):
            continue
        else:
            # VIA, WIDTH, ITERATE and the like are not read, so they fail
            raise LefError(f"line {number}: '{keyword}' not understood in {where}")


def sections(text):
    """Return the PIN geometries and the OBS geometry of the one MACRO."""
    lines = list(enumerate(text.splitlines(), start=1))
    macros = [n for n, line in lines if re.match(r"\s*MACRO\s+\S+", line)]
    if len(macros) != 1:
        raise LefError(f"{len(macros)} MACRO statements, expected 1")
    pins = {}
    obs = None
    index = 0
    while index < len(lines):
        number, line = lines[index]
        pin = re.match(r"\s*PIN\s+(\S+)", line)
        if pin:
            name = pin.group(1)
            body = []
            index += 1
            while not re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[index][1]):
                if re.match(r"\s*PORT\b", lines[index][1]):
                    index += 1
                    while not re.match(r"\s*END\s*$", lines[index][1]):
                        body.append(lines[index])
                        index += 1
                index += 1
            pins[name] = body
        elif re.match(r"\s*OBS\s*$", line):
            obs = []
            index += 1
            while not re.match(r"\s*END\s*$", lines[index][1]):
                obs.append(lines[index])
                index += 1
        index += 1
    if obs is None:
        raise LefError("no OBS section")
    return pins, obs


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"check_m7_lef: cannot read: {error}")
        return 2

    hits = []
    counts = {"OBS": 0, "PIN": 0}
    nearest = None
    try:
        pins, obs = sections(text)
        shapes = [("OBS", "OBS", shape) for shape in geometry(obs, "OBS")]
        for name, body in pins.items():
            shapes += [("PIN", name, shape) for shape in geometry(body, f"PIN {name}")]
    except LefError as error:
        print(f"check_m7_lef: {error}")
        return 2
    except IndexError:
        print("check_m7_lef: a PIN, PORT or OBS section is not closed")
        return 2

    for kind, owner, (layer, x_low, x_high) in shapes:
        if layer != "M7":
            continue
        counts[kind] += 1
        gap = clearance(x_low, x_high)
        nearest = gap if nearest is None else min(nearest, gap)
        if reserved_hit(x_low, x_high, 0.0):
            hits.append(f"{owner}: M7 x {x_low:.3f} to {x_high:.3f} um")

    # The block has M7 straps and wires, so an abstract without M7 OBS is wrong
    if counts["OBS"] == 0:
        hits.append("no M7 OBS shape: the block's own M7 metal is not covered")

    for hit in hits[:20]:
        print(f"FAIL  {hit}")
    clear = "none" if nearest is None else f"{nearest:.3f} um"
    print(f"check_m7_lef: {len(pins)} pins, {counts['OBS']} M7 OBS and {counts['PIN']} M7 PIN shapes, "
          f"nearest clearance to a reserved wire {clear}, {len(hits)} shapes on reserved tracks")
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
