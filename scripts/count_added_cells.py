#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

FILL_PREFIXES = ("FILLER", "TAPCELL")
SPINE_UNITS = ("u_allocator", "u_spine_ingress", "u_spine_egress", "u_warp_arbiter", "partition pins")
CLASSES = ("spine repeaters", "hold buffers", "clock tree", "port buffers", "tie cells",
           "scan and lock-up", "restructured gates", "other repair")
REGIONS = ("spine", "centre channels", "other channels", "die margin", "core")


class CountError(Exception):
    pass


# LEF

def read_lef(path, sizes, outputs, blocks):
    macro = None
    pin = None
    with open(path) as stream:
        for raw in stream:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


# NETLISTS
# Only cell instances are read: master, name and the nets on each pin.

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_verilog(path):
    cells = {}
    with open(path) as stream:
        text = stream.read()
    body = text.split(");", 1)[1] if "module" in text else text
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "module", "endmodule"):
            continue
        pins = {}
        for pin, nets in PIN.findall(match.group(3)):
            nets = nets.strip().strip("{}")
            pins[pin] = [clean(net) for net in nets.split(",") if net.strip() and "'" not in net]
        cells[clean(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise CountError(f"{path}: no cell instances")
    return cells


# DEF
# The header and the components are enough; the file is left at END COMPONENTS.

def read_components(path):
    die = None
    units = None
    components = {}
    declared = None
    pending = ""
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if declared is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
                elif line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                if len(components) != declared:
                    raise CountError(f"{path}: {len(components)} components read, {declared} declared")
                return units, die, components
            pending += " " + line
            while ";" in pending:
                record, pending = pending.split(";", 1)
                words = record.split()
                if len(words) < 3 or words[0] != "-":
                    raise CountError(f"{path}: cannot read component '{record.strip()}'")
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED") and index + 5 < len(words):
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                components[clean(words[1])] = (words[2], place)
    raise CountError(f"{path}: no complete COMPONENTS section")


# UNITS
# A named register, clock gate or partition belongs to the unit of its name. Unnamed
# synthesized logic belongs to the unit of the register or partition pin that it feeds
# first, found breadth-first backwards from all of them at once.

SEQUENTIAL = ("SDF", "DFF", "DLL", "DHL", "ICG")
REPEATERS = ("BUF", "INV", "HB")


def unit_name(name, master, block):
    if master == block:
        return "partition pins"
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    return None


def logic_units(cells, drivers, outputs, block):
    owner = {}
    queue = deque()
    for name, (master, pins) in cells.items():
        unit = unit_name(name, master, block)
        if unit is None or not (master.startswith(SEQUENTIAL) or master == block):
            continue
        owner[name] = unit
        for pin, nets in pins.items():
            if pin not in outputs.get(master, ()):
                queue.extend((driver, unit) for net in nets for driver in drivers.get(net, ()))
    while queue:
        name, unit = queue.popleft()
        if name in owner:
            continue
        owner[name] = unit
        master, pins = cells[name]
        for pin, nets in pins.items():
            if pin not in outputs.get(master, ()):
                queue.extend((driver, unit) for net in nets for driver in drivers.get(net, ())
                             if driver not in owner)
    return owner


class Trees:
    """Root driver and leaf loads of a cell, seen through the repeaters that layout added."""

    def __init__(self, cells, drivers, loads, outputs, added, owner, block):
        self.cells, self.drivers, self.loads, self.outputs = cells, drivers, loads, outputs
        self.added, self.owner, self.block = added, owner, block
        self.roots = {}

    def repeater(self, name):
        return name in self.added and self.cells[name][0].startswith(REPEATERS)

    def describe(self, name):
        master = self.cells[name][0]
        unit = unit_name(name, master, self.block)
        if unit is not None and (master.startswith(SEQUENTIAL) or master == self.block):
            return unit
        if name in self.added:
            return "added " + master.split("_", 1)[0]
        return "logic of " + self.owner.get(name, "no register")

    def input_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin not in self.outputs.get(master, ()) for net in nets]

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin in self.outputs.get(master, ()) for net in nets]

    def root(self, name):
        path = []
        while name not in self.roots:
            path.append(name)
            nets = self.input_nets(name)
            if not nets:
                self.roots[name] = "no input"
                break
            found = self.drivers.get(nets[0], [])
            if not found:
                self.roots[name] = "ports"
                break
            if not self.repeater(found[0]):
                self.roots[name] = self.describe(found[0])
                break
            name = found[0]
        for step in path:
            self.roots[step] = self.roots[name]
        return self.roots[path[0]] if path else self.roots[name]

    def leaves(self, name):
        found = set()
        stack = [name]
        while stack:
            current = stack.pop()
            nets = self.output_nets(current)
            for net in nets:
                if not self.loads.get(net):
                    found.add("ports")
                for load in self.loads.get(net, ()):
                    if self.repeater(load):
                        stack.append(load)
                    else:
                        found.add(self.describe(load))
        return found or {"ports"}


# CLASSES

def classify(name, master, output_nets, root, leaves):
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if re.match(r"clkbuf_|clkload|reg_clk_delay", name) or any(net.startswith("clknet_") for net in output_nets):
        return "clock tree"
    if re.match(r"scan_lockup_|scan_out_buffer_", name):
        return "scan and lock-up"
    if re.match(r"(input|output)\d+$|port_buffer_", name):
        return "port buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"remap\d+$", name):
        return "restructured gates"
    ends = {root} | leaves
    if master.startswith(REPEATERS) and any(end.endswith(SPINE_UNITS) for end in ends):
        return "spine repeaters"
    return "other repair"


# The first group in this list whose unit appears at either end of the buffered net.
PATHS = (
    ("announcements and pulls", ("u_warp_arbiter",)),
    ("spine egress", ("u_spine_egress",)),
    ("spine ingress", ("u_allocator", "u_spine_ingress")),
    ("other partition pins", ("partition pins",)),
    ("register port", ("u_register_block", "u_flush_control")),
    ("hit ports and ingress", ("u_hit_ingress",)),
    ("warp ports and egress skids", ("u_egress_skid", "ports")),
)


def path_group(ends):
    for group, names in PATHS:
        if any(name in end for end in ends for name in names):
            return group
    return "other"


def region(place, size, units, boxes, channel_x):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cx = x + width * units / 2
    cy = y + height * units / 2
    if not boxes:
        return "core"
    rows = sorted({(box[1], box[3]) for box in boxes})
    if len(rows) != 2:
        raise CountError(f"the partitions stand in {len(rows)} rows, not 2")
    if rows[0][1] <= cy <= rows[1][0]:
        return "spine"
    for low, high in rows:
        if low <= cy <= high:
            lefts = sorted(box[0] for box in boxes if box[1] == low)
            rights = sorted(box[2] for box in boxes if box[1] == low)
            for right, left in zip(rights, lefts[1:]):
                if right <= cx <= left:
                    centre = abs((right + left) / 2 - channel_x) < (left - right)
                    return "centre channels" if centre else "other channels"
    return "die margin"


def distance_to_partitions(place, units, boxes):
    x, y, _ = place
    best = None
    for x0, y0, x1, y1 in boxes:
        dx = max(x0 - x, 0, x - x1)
        dy = max(y0 - y, 0, y - y1)
        distance = max(dx, dy) / units
        best = distance if best is None else min(best, distance)
    return best


def main():
    parser = argparse.ArgumentParser(description="Cells that the layout flow added to the top after synthesis, "
                                                 "by class, stage and region.")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEF, repeatable")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="final netlist, without fill and taps")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of an earlier stage, in flow order; a cell counts in the first stage that holds it")
    parser.add_argument("--block", default="hsr_partition")
    parser.add_argument("--near", type=float, default=5.0, help="distance to a partition that counts as near, um")
    args = parser.parse_args()

    sizes, outputs, blocks = {}, {}, set()
    for path in args.lef:
        read_lef(path, sizes, outputs, blocks)
    if args.block not in sizes:
        raise CountError(f"no LEF defines {args.block}")

    synthesized = read_verilog(args.synth)
    final = read_verilog(args.netlist)
    units, die, components = read_components(args.layout)
    stages = []
    for stage in args.stage:
        name, path = stage.split("=", 1)
        stages.append((name, set(read_components(path)[2])))

    drivers, loads = defaultdict(list), defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, nets in pins.items():
            target = drivers if pin in outputs.get(master, ()) else loads
            for net in nets:
                target[net].append(name)
    owner = logic_units(final, drivers, outputs, args.block)

    boxes = []
    for name, (master, place) in components.items():
        if master == args.block:
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((place[0], place[1], place[0] + round(width * units), place[1] + round(height * units)))
    channel_x = (die[0] + die[2]) / 2

    logic = {name: value for name, value in components.items()
             if not value[0].startswith(FILL_PREFIXES) and value[0] not in blocks}
    missing = [name for name in final if name not in components]
    extra = [name for name in logic if name not in final]
    if missing or extra:
        raise CountError(f"the netlist and the DEF differ: {len(missing)} instances without a component "
                         f"(first {missing[:1]}), {len(extra)} components without an instance (first {extra[:1]})")
    synth_cells = {name for name, (master, _) in synthesized.items() if master not in blocks}
    added = {name for name in logic if name not in synth_cells}
    trees = Trees(final, drivers, loads, outputs, added, owner, args.block)

    table = {kind: defaultdict(float) for kind in CLASSES}
    nets = {kind: defaultdict(int) for kind in CLASSES}
    for name, (master, place) in logic.items():
        if name not in added:
            continue
        if place is None:
            raise CountError(f"{name} is not placed")
        root = trees.root(name)
        leaves = trees.leaves(name)
        kind = classify(name, master, trees.output_nets(name), root, leaves)
        row = table[kind]
        area = sizes[master][0] * sizes[master][1]
        row["cells"] += 1
        row["area"] += area
        row[region(place, sizes[master], units, boxes, channel_x)] += 1
        if boxes and distance_to_partitions(place, units, boxes) <= args.near:
            row["near"] += 1
        for stage, names in stages:
            if name in names:
                row[stage] += 1
                break
        else:
            row["final"] += 1
        nets[kind][path_group({root} | leaves)] += 1

    removed = defaultdict(float)
    for name in synth_cells:
        if name not in logic:
            master = synthesized[name][0]
            removed["cells"] += 1
            removed["area"] += sizes[master][0] * sizes[master][1]
            kind = "buffers" if master.startswith(("BUF", "HB")) else "gates"
            removed[kind] += 1

    stage_names = [stage for stage, _ in stages] + ["final"]
    print(f"synthesized cells {len(synth_cells)}, final cells without fill and taps {len(logic)}, "
          f"added {len(logic) - len(synth_cells) + int(removed['cells'])}, synthesized cells removed "
          f"{int(removed['cells'])} ({int(removed['gates'])} gates, {int(removed['buffers'])} buffers, "
          f"{removed['area']:.1f} um2)")
    header = f"{'class':18s} {'cells':>6s} {'area um2':>9s} " + " ".join(f"{name:>7s}" for name in REGIONS) + \
        f" {'near':>6s} | " + " ".join(f"{name:>7s}" for name in stage_names)
    print(header)
    total = defaultdict(float)
    for kind in CLASSES:
        row = table[kind]
        for key, value in row.items():
            total[key] += value
        print(f"{kind:18s} {int(row['cells']):6d} {row['area']:9.1f} " +
              " ".join(f"{int(row[name]):7d}" for name in REGIONS) + f" {int(row['near']):6d} | " +
              " ".join(f"{int(row[name]):7d}" for name in stage_names))
    print(f"{'total':18s} {int(total['cells']):6d} {total['area']:9.1f} " +
          " ".join(f"{int(total[name]):7d}" for name in REGIONS) + f" {int(total['near']):6d} | " +
          " ".join(f"{int(total[name]):7d}" for name in stage_names))
    print(f"near: within {args.near:g} um of a partition; stage: first DEF that holds the cell")
    print("paths, by the units at the ends of each buffered net:")
    for kind in CLASSES:
        print(f"  {kind}: " + ", ".join(f"{key} {count}" for key, count in
                                        sorted(nets[kind].items(), key=lambda item: -item[1])))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CountError, OSError, KeyError, ValueError) as error:
        print(f"count_added_cells: {error}", file=sys.stderr)
        sys.exit(1)
