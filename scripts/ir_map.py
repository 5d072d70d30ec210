#!/usr/bin/env python3
"""Draws a static drop map from sign-off's ir/NET.voltage.csv as a PNG."""
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# blue, cyan, green, yellow, red
STOPS = [(0.0, (40, 60, 200)), (0.25, (40, 190, 220)), (0.5, (60, 200, 80)), (0.75, (240, 220, 40)),
         (1.0, (220, 40, 30))]


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is its voltage")
    parser.add_argument("--scale-pct", type=float, required=True, help="drop drawn in red, percent of the supply")
    parser.add_argument("--width", type=int, default=1000, help="pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.ir)
    log = (folder / f"{args.rail}.log").read_text(errors="replace")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log, re.MULTILINE)
    if not match:
        sys.exit(f"{folder}/{args.rail}.log gives no supply voltage")
    supply = float(match.group(1))
    level = supply if not args.ground else 0.0
    if args.ground:
        match = re.search(r"^Supply voltage\s*:\s*(\S+)", (folder / "VDD.log").read_text(errors="replace"),
                          re.MULTILINE)
        supply = float(match.group(1)) if match else supply

    points = []
    with open(folder / f"{args.rail}.voltage.csv", newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != COLUMNS:
            sys.exit(f"{folder}/{args.rail}.voltage.csv has other columns than {COLUMNS}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            points.append((x, y, abs(volts - level)))
    if not points:
        sys.exit("no terminal in the voltage file")

    # Each pixel shows the worst terminal inside it; pixels without one stay dark.
    x_max = max(x for x, _, _ in points)
    y_max = max(y for _, y, _ in points)
    width = args.width
    height = max(1, round(width * y_max / x_max))
    worst = [[-1.0] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, int(x / x_max * width))
        row = min(height - 1, int((1.0 - y / y_max) * height))
        worst[row][column] = max(worst[row][column], drop)
    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend((20, 20, 20) if drop < 0 else colour(100 * drop / supply / args.scale_pct))
        rows.append(pixels)
    write_png(args.out, width, height, rows)
    top = max(drop for _, _, drop in points)
    print(f"{args.out}: {args.rail}, worst {1000 * top:.2f} mV ({100 * top / supply:.2f}%), "
          f"red at {args.scale_pct:g}%")


if __name__ == "__main__":
    main()
