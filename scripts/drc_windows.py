#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def window_centre(path):
    """Centre of a window's clip, from the narrowest extent of its layers in x and in y."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty()]
    if not boxes:
        raise ValueError(f"{path} holds no shape")
    x = min(boxes, key=lambda box: box.width())
    y = min(boxes, key=lambda box: box.height())
    return round((x.left + x.right) / 2), round((y.bottom + y.top) / 2)


def drawn(folder):
    report = json.loads((folder / "report.json").read_text())
    drc = report["checks"]["drc"]
    counts = [NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise ValueError(f"{folder}/report.json names no sampled windows")
    ran, total = int(counts[0].group(1)), int(counts[0].group(2))
    windows = sorted((folder / "drc").glob("window*.gds"))
    if len(windows) != ran:
        raise ValueError(f"{folder}/drc holds {len(windows)} windows, the report names {ran}")
    return drc["status"], total, {window_centre(path) for path in windows}


def main():
    parser = argparse.ArgumentParser(description="Windows that sign-off's DRC drew over several runs of one layout.")
    parser.add_argument("runs", nargs="+", type=Path, help="output folders of sign-off runs with drc")
    args = parser.parse_args()

    union, totals, failed = set(), set(), 0
    for folder in args.runs:
        try:
            status, total, centres = drawn(folder)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {folder}: {error}")
            failed += 1
            continue
        print(f"{folder}: drc {status}, {len(centres)} of {total} windows, {len(centres - union)} not drawn before")
        union |= centres
        totals.add(total)
    if len(totals) > 1:
        print(f"FAIL the runs name different window counts: {sorted(totals)}")
        failed += 1
    if failed or not totals:
        return 1
    total = totals.pop()
    print(f"drawn at least once: {len(union)} of {total} windows, {100 * len(union) / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
