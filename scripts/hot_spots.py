#!/usr/bin/env python3
"""Finds the hot spots of a static drop map for the IR ECO.

Reads sign-off's ir/VDD.voltage.csv and ir/VSS.voltage.csv of a run, bins the drop of both rails
on a square grid, and keeps the bins whose drop is at least a share of the worst bin's. Touching
bins form a hot spot; the worst few, each as its bounding box with a margin, are written as
windows, one a line: x1 y1 x2 y2 (um) and the worst drop in the window (% of the supply).

With the run's instance powers (power/instances.tsv) and its layout's DEF, each window's power is
summed by kind of cell and its largest consumers are named.

Usage: hot_spots.py --ir DIR --out FILE [--exclude REGEX] [--share 0.9] [--windows 3]
                    [--power TSV --def DEF]
"""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class HotSpotError(Exception):
    pass


def read_drops(path, volts, rail, exclude):
    if not path.is_file():
        raise HotSpotError(f"{path} is missing")
    drops = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise HotSpotError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise HotSpotError(f"{path}:{number}: {len(row)} fields")
            if exclude and exclude.search(row[0]):
                continue
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError as error:
                raise HotSpotError(f"{path}:{number}: {error}") from error
            drop = volts - voltage if rail == "VDD" else voltage
            drops.append((x, y, drop))
    if not drops:
        raise HotSpotError(f"{path}: no points")
    return drops


def hot_spots(points, bin_um, share, count, margin):
    bins = {}
    for x, y, drop in points:
        key = (int(x // bin_um), int(y // bin_um))
        bins[key] = max(bins.get(key, 0.0), drop)
    worst = max(bins.values())
    hot = {key for key, drop in bins.items() if drop >= share * worst}
    spots = []
    seen = set()
    for start in sorted(hot):
        if start in seen:
            continue
        group = []
        stack = [start]
        seen.add(start)
        while stack:
            key = stack.pop()
            group.append(key)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    other = (key[0] + dx, key[1] + dy)
                    if other in hot and other not in seen:
                        seen.add(other)
                        stack.append(other)
        spots.append((max(bins[key] for key in group), group))
    spots.sort(key=lambda spot: (-spot[0], min(spot[1])))
    x_max = max(x for x, _, _ in points)
    y_max = max(y for _, y, _ in points)
    windows = []
    for drop, group in spots[:count]:
        x1 = max(0.0, min(key[0] for key in group) * bin_um - margin)
        y1 = max(0.0, min(key[1] for key in group) * bin_um - margin)
        x2 = min(x_max, (max(key[0] for key in group) + 1) * bin_um + margin)
        y2 = min(y_max, (max(key[1] for key in group) + 1) * bin_um + margin)
        windows.append((x1, y1, x2, y2, drop))
    return worst, windows


def read_places(path):
    """Lower-left corner of every placed component of a DEF, in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise HotSpotError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise HotSpotError(f"{path}: no COMPONENTS section")
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    return places


def kind(cell):
    for prefix, label in (("ICG", "clock gates"), ("BUF", "buffers"), ("HB", "buffers"), ("SDF", "registers"),
                          ("DFF", "registers"), ("DLL", "registers"), ("fakeram", "SRAMs")):
        if cell.startswith(prefix):
            return label
    return "logic"


def window_powers(power_path, def_path, windows):
    places = read_places(def_path)
    found = [{"kinds": {}, "top": []} for _ in windows]
    with open(power_path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise HotSpotError(f"{power_path}: unexpected header {header}")
        for row in reader:
            name, cell, total = row[0].replace("\\", ""), row[1], float(row[-1])
            if total <= 0.0 or name not in places:
                continue
            x, y = places[name]
            for index, (x1, y1, x2, y2, _) in enumerate(windows):
                if x1 <= x <= x2 and y1 <= y <= y2:
                    kinds = found[index]["kinds"]
                    kinds[kind(cell)] = kinds.get(kind(cell), 0.0) + total
                    found[index]["top"].append((total, name, cell))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder of the virus run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--exclude", help="instances left out, as a regular expression")
    parser.add_argument("--bin", type=float, default=5.0, help="um")
    parser.add_argument("--share", type=float, default=0.9, help="of the worst bin's drop")
    parser.add_argument("--windows", type=int, default=3)
    parser.add_argument("--margin", type=float, default=2.5, help="um around the hot bins")
    parser.add_argument("--power", help="the run's power/instances.tsv")
    parser.add_argument("--def", dest="def_path", help="the run's layout, for the instances' places")
    args = parser.parse_args()
    exclude = re.compile(args.exclude) if args.exclude else None
    try:
        points = []
        for rail in ("VDD", "VSS"):
            points += read_drops(Path(args.ir) / f"{rail}.voltage.csv", args.volts, rail, exclude)
        worst, windows = hot_spots(points, args.bin, args.share, args.windows, args.margin)
        powers = window_powers(args.power, args.def_path, windows) if args.power else None
    except HotSpotError as error:
        print(f"hot spots: FAIL: {error}")
        return 1
    with open(args.out, "w") as stream:
        for x1, y1, x2, y2, drop in windows:
            stream.write(f"{x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f} {100 * drop / args.volts:.3f}\n")
    print(f"hot spots: worst {100 * worst / args.volts:.3f}% of {args.volts} V; "
          f"{len(windows)} windows over {args.share:.0%} of it in {args.out}")
    for index, (x1, y1, x2, y2, drop) in enumerate(windows):
        print(f"  {x1:7.1f} {y1:7.1f} {x2:7.1f} {y2:7.1f}  {100 * drop / args.volts:.3f}%")
        if powers:
            kinds = powers[index]["kinds"]
            print("    power: " + ", ".join(f"{label} {1e3 * watts:.3f} mW"
                                         for label, watts in sorted(kinds.items(), key=lambda item: -item[1])))
            for watts, name, cell in sorted(powers[index]["top"], reverse=True)[:5]:
                print(f"    {1e3 * watts:.3f} mW  {name} ({cell})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
