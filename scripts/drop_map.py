"""Usage: drop_map.py VDD.voltage.csv VSS.voltage.csv NOMINAL_V OUT.png

Draws the static IR drop map of a sign-off run (SIGNOFF_OUT/ir/*.voltage.csv)
as a PNG: VDD drop on the left, VSS rise on the right, one pixel per um, the
worst instance terminal of each pixel, colour from blue (0 mV) to red (the
worst of both rails). Exits 2 on a missing file or an unparsed line.
"""

import struct
import sys
import zlib


def fail(text):
    print(f"drop_map: {text}", file=sys.stderr)
    sys.exit(2)


def read_drop(path, nominal, supply):
    """Return {(x, y): drop_mv} at 1 um pixels, and the die size seen."""
    pixels = {}
    width = height = 0
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            if len(fields) != 6:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = (nominal - volts) if supply else volts
            key = (int(x), int(y))
            pixels[key] = max(pixels.get(key, 0.0), drop * 1000.0)
            width = max(width, key[0] + 1)
            height = max(height, key[1] + 1)
    return pixels, width, height


def colour(value, worst):
    """Blue to cyan to yellow to red."""
    t = 0.0 if worst <= 0 else max(0.0, min(1.0, value / worst))
    stops = [(0, 0, 160), (0, 200, 220), (240, 220, 0), (220, 0, 0)]
    position = t * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    f = position - index
    a, b = stops[index], stops[index + 1]
    return tuple(int(a[k] + (b[k] - a[k]) * f) for k in range(3))


def write_png(path, rows, width):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    try:
        nominal = float(sys.argv[3])
        vdd, w1, h1 = read_drop(sys.argv[1], nominal, True)
        vss, w2, h2 = read_drop(sys.argv[2], nominal, False)
    except (OSError, ValueError) as error:
        fail(str(error))
    width, height = max(w1, w2), max(h1, h2)
    worst = max(max(vdd.values()), max(vss.values()))
    gap = 8
    rows = []
    for y in range(height - 1, -1, -1):
        row = []
        for rail in (vdd, vss):
            for x in range(width):
                value = rail.get((x, y))
                row.extend((0, 0, 0) if value is None else colour(value, worst))
            if rail is vdd:
                row.extend((255, 255, 255) * gap)
        rows.append(row)
    write_png(sys.argv[4], rows, 2 * width + gap)
    print(f"drop_map: VDD worst {max(vdd.values()):.2f} mV, VSS worst {max(vss.values()):.2f} mV, "
          f"{width} x {height} pixels a rail, red = {worst:.2f} mV")


if __name__ == "__main__":
    main()
