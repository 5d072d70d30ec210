#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

from check_targets import CheckError, box, read_def, read_lef

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


# SIGN-OFF'S IR OUTPUT

def supply(folder, rail, layout):
    path = Path(folder) / f"{rail}.log"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if layout and not Path(layout).is_file():
        raise CheckError(f"{layout} is missing")
    if layout and path.stat().st_mtime < Path(layout).stat().st_mtime:
        raise CheckError(f"{path} is older than {layout}, so it is of an earlier layout")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", path.read_text(errors="replace"), re.MULTILINE)
    if not match:
        raise CheckError(f"{path} gives no supply voltage")
    return float(match.group(1))


def voltages(folder, rail):
    """(x um, y um, instance, volts) of every terminal in the rail's voltage file."""
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"{path} has the columns {header}, not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((float(row[3]), float(row[4]), row[0], float(row[5])))
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    if not rows:
        raise CheckError(f"{path} holds no terminal")
    return rows


def drop(volts, level, ground):
    return volts if ground else level - volts


# CHECKS

def partition_drop(folder, rail, level, ground):
    rows = voltages(folder, rail)
    worst = max(rows, key=lambda row: drop(row[3], level, ground))
    return drop(worst[3], level, ground), worst[2]


OWN_CELLS = "own cells"


def top_drops(folder, rail, level, ground, areas):
    """{instance: (worst drop, terminals)} over the terminals inside each partition's area, and
    under OWN_CELLS over the terminals outside every partition."""
    found = {name: [] for name in areas}
    found[OWN_CELLS] = []
    for x, y, _, volts in voltages(folder, rail):
        for name, (x1, y1, x2, y2) in areas.items():
            if x1 <= x <= x2 and y1 <= y <= y2:
                found[name].append(drop(volts, level, ground))
                break
        else:
            found[OWN_CELLS].append(drop(volts, level, ground))
    empty = [name for name, drops in found.items() if not drops]
    if empty:
        raise CheckError(f"no {rail} terminal of the top lies on {', '.join(empty)}")
    return {name: (max(drops), len(drops)) for name, drops in found.items()}


def partition_areas(args):
    masters, sites = {}, {}
    for path in args.lef + [args.partition_lef]:
        read_lef(path, masters, sites)
    if args.block not in masters:
        raise CheckError(f"{args.partition_lef} does not define {args.block}")
    top = read_def(args.top_def, sites)
    areas = {}
    for component in top.components:
        if component.master == args.block:
            x1, y1, x2, y2 = box(component, masters[args.block], top)
            areas[component.name] = (x1 / top.units, y1 / top.units, x2 / top.units, y2 / top.units)
    if len(areas) != args.copies:
        raise CheckError(f"{args.top_def} holds {len(areas)} copies of {args.block}, not {args.copies}")
    return areas


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def item(self, name, ok, detail):
        if ok:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        else:
            self.failed.append(name)
            print(f"FAIL {name}: {detail}")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each partition copy, inside and outside.")
    parser.add_argument("--partition-ir", required=True, help="the partition's sign-off ir folder")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--partition-layout", help="the partition's final layout, older than its IR output")
    parser.add_argument("--top-layout", help="the top's final layout, older than its IR output")
    parser.add_argument("--top-def", required=True, help="the top's layout, for the partitions' areas")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, repeatable")
    parser.add_argument("--block", default="hsr_partition")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--partition-share", type=float, default=0.6, help="percent of the supply")
    parser.add_argument("--top-share", type=float, default=1.8, help="percent of the supply")
    parser.add_argument("--limit", type=float, default=2.4, help="percent of the supply, both levels")
    parser.add_argument("--workload", default="sustained", help="name of the workload, for the report")
    parser.add_argument("--scale", type=float, default=1.25,
                        help="power factor of the requirement's 3%%, reported beside each figure")
    args = parser.parse_args()
    print(f"workload: {args.workload}; figures at the run's power and at {args.scale:g} times it")

    report = Report()
    areas = None
    try:
        areas = partition_areas(args)
    except (CheckError, OSError, ValueError) as error:
        report.item("partition areas", False, str(error))

    # Drops are taken against the power rail's supply, ground bounce too.
    levels = {}
    for name, folder, layout in (("partition", args.partition_ir, args.partition_layout),
                                 ("top", args.top_ir, args.top_layout)):
        try:
            levels[name] = max(supply(folder, rail, layout) for rail in args.power)
        except (CheckError, OSError, ValueError) as error:
            report.item(f"{name} supply", False, str(error))

    for rail in args.power + args.ground:
        ground = rail in args.ground
        inner = None
        if "partition" in levels:
            level = levels["partition"]
            try:
                worst, where = partition_drop(args.partition_ir, rail, level, ground)
                inner = 100 * worst / level
                report.item(f"partition {rail}", inner <= args.partition_share,
                            f"{1000 * worst:.2f} mV, {inner:.3f}% of {level:g} V at {where} "
                            f"({args.scale * inner:.3f}% scaled), share {args.partition_share:g}%")
            except (CheckError, OSError) as error:
                report.item(f"partition {rail}", False, str(error))
        else:
            report.item(f"partition {rail}", False, "no supply voltage")

        names = sorted(areas) if areas else [f"{args.block} copies"]
        outer = None
        if not areas:
            problem = "the partitions' areas are unknown"
        elif "top" not in levels:
            problem = "the top's supply voltage is unknown"
        else:
            try:
                outer = top_drops(args.top_ir, rail, levels["top"], ground, areas)
            except (CheckError, OSError) as error:
                problem = str(error)
        # The top's own cells carry only the top's share.
        if outer is None:
            report.item(f"top {rail} {OWN_CELLS}", False, problem)
        else:
            worst, count = outer[OWN_CELLS]
            share = 100 * worst / levels["top"]
            report.item(f"top {rail} {OWN_CELLS}", share <= args.top_share,
                        f"{1000 * worst:.2f} mV, {share:.3f}% ({args.scale * share:.3f}% scaled) over {count} "
                        f"terminals outside the partitions, share {args.top_share:g}%")
        for name in names:
            if outer is None or inner is None:
                report.item(f"top {rail} {name}", False, problem if outer is None else "no partition drop")
                continue
            worst, count = outer[name]
            share = 100 * worst / levels["top"]
            total = inner + share
            report.item(f"top {rail} {name}", share <= args.top_share and total <= args.limit,
                        f"{1000 * worst:.2f} mV, {share:.3f}% over {count} terminals, share {args.top_share:g}%; "
                        f"with the partition's {inner:.3f}%, {total:.3f}% ({args.scale * total:.3f}% scaled), "
                        f"limit {args.limit:g}%")

    print(f"check_ir: {report.passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
