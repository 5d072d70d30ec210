#!/usr/bin/env python3
import argparse
import math
import re
import sys
from dataclasses import dataclass, field

LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}
DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                   "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SUPPLY_USES = {"POWER", "GROUND"}

SPARE_NAME = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)")
SPARE_MIX = {
    "inv": ("INVx2_ASAP7_75t_R", 3),
    "nand2": ("NAND2x1_ASAP7_75t_R", 3),
    "nor2": ("NOR2x1_ASAP7_75t_R", 3),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 1),
    "oai21": ("OAI21x1_ASAP7_75t_R", 2),
    "oai22": ("OAI22x1_ASAP7_75t_R", 1),
    "xor2": ("XOR2x1_ASAP7_75t_R", 2),
    "buf2": ("BUFx2_ASAP7_75t_R", 2),
    "buf4": ("BUFx4_ASAP7_75t_R", 1),
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "tie": ("TIELOx1_ASAP7_75t_R", 3),
}
FLIP_FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)")
TIE_CELL = re.compile(r"TIE(HI|LO)")
CLOCK_GATE = re.compile(r"ICG")
UNCOUNTED = re.compile(r"(TAPCELL|FILLER|FILL|DECAP|TIE)")


class CheckError(Exception):
    pass


# LEF

@dataclass
class Pin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, x1, y1, x2, y2)


@dataclass
class Macro:
    name: str
    cls: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)  # (layer, x1, y1, x2, y2)


def read_lef(path, macros, layers, sites):
    macro = None
    pin = None
    section = None
    layer = None
    site = None
    properties = False
    with open(path) as stream:
        for raw in stream:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                properties = True
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif key == "TYPE" and layer is not None and words[1] == "ROUTING":
                    if layer not in layers:
                        layers.append(layer)
                elif key == "END" and len(words) > 1 and words[1] in (layer, site):
                    layer, site = None, None
                elif key == "SITE" and len(words) > 1:
                    site = words[1]
                elif key == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "MACRO":
                    macro = Macro(words[1])
                continue
            if key == "END" and len(words) > 1 and words[1] == macro.name:
                macros[macro.name] = macro
                macro, pin, section = None, None, None
            elif key == "PIN" and section is None:
                pin = Pin()
                macro.pins[words[1]] = pin
                section = "PIN"
            elif key == "OBS" and section is None:
                section = "OBS"
            elif key == "END" and section is not None and (len(words) == 1 or section == "PIN"):
                if section == "OBS" or (len(words) > 1 and words[1] in macro.pins):
                    section, pin = None, None
            elif key == "CLASS" and section is None:
                macro.cls = words[1]
            elif key == "SIZE" and section is None:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "DIRECTION" and section == "PIN":
                pin.direction = words[1]
            elif key == "USE" and section == "PIN":
                pin.use = words[1]
            elif key == "LAYER" and section is not None:
                layer = words[1]
            elif key == "RECT" and section is not None:
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                shape = (layer, *values)
                if section == "PIN":
                    pin.shapes.append(shape)
                else:
                    macro.obstructions.append(shape)


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = None


@dataclass
class DefPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    x: int = 0
    y: int = 0
    placed: bool = False


@dataclass
class Design:
    path: str
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)  # (x1, y1, x2, y2)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)  # name -> list of (inst or PIN, pin)
    net_layers: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    special_use: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)


def statements(tokens, start, end_word):
    """Yield the '- ... ;' statements of a section until END end_word."""
    index = start
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == end_word and not current:
            return index + 2
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
        index += 1
    raise CheckError(f"section {end_word} has no end")


def section(tokens, name):
    for index, token in enumerate(tokens[:-2]):
        if token == name and (index == 0 or tokens[index - 1] != "END") and tokens[index + 2] == ";":
            return list(statements(tokens, index + 3, name))
    return None


def routed_layers(words):
    layers = set()
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and index + 1 < len(words):
            layers.add(words[index + 1])
    return layers


def read_def(path, sites):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.replace(";", " ; ").split()
    design = Design(path)
    for index, token in enumerate(tokens[:-1]):
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            design.units = int(tokens[index + 3])
        elif token == "DIEAREA":
            values = []
            for word in tokens[index + 1:]:
                if word == ";":
                    break
                if word not in ("(", ")"):
                    values.append(int(word))
            xs, ys = values[0::2], values[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "ROW" and (index == 0 or tokens[index - 1] == ";"):
            words = tokens[index:tokens.index(";", index)]
            if words[2] not in sites:
                raise CheckError(f"{path}: row {words[1]} uses site {words[2]}, which no LEF defines")
            width, height = (round(size * design.units) for size in sites[words[2]])
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            design.rows.append((x, y, x + count_x * width, y + count_y * height))

    for words in section(tokens, "COMPONENTS") or []:
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                component.status = word
                if word != "UNPLACED":
                    component.x, component.y = int(words[index + 2]), int(words[index + 3])
                    component.orient = words[index + 5]
            elif word == "HALO":
                rest = [w for w in words[index + 1:index + 6] if w != "SOFT"]
                component.halo = tuple(int(w) for w in rest[:4])
        design.components[component.name] = component

    for words in section(tokens, "PINS") or []:
        pin = DefPin(words[1])
        for index, word in enumerate(words):
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                pin.layers.append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.x, pin.y = int(words[index + 2]), int(words[index + 3])
                pin.placed = True
        design.pins[pin.name] = pin

    for words in section(tokens, "NETS") or []:
        name = words[1]
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        design.nets[name] = connections
        design.net_layers[name] = routed_layers(words)

    for words in section(tokens, "SPECIALNETS") or []:
        name = words[1]
        design.special_layers[name] = routed_layers(words)
        for index, word in enumerate(words):
            if word == "USE":
                design.special_use[name] = words[index + 1]

    for words in section(tokens, "BLOCKAGES") or []:
        if words[1] != "PLACEMENT":
            continue
        for index, word in enumerate(words):
            if word == "RECT":
                values = [int(w) for w in words[index + 1:index + 9] if w not in ("(", ")")]
                design.placement_blockages.append(tuple(values))
    return design


# GEOMETRY

def oriented_size(macro, orient, units):
    width, height = round(macro.width * units), round(macro.height * units)
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


def bbox(component, macros, units):
    width, height = oriented_size(macros[component.master], component.orient, units)
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def pin_sides(macro):
    """Edges of the master touched by its signal pins."""
    sides = set()
    tolerance = 0.001
    for pin in macro.pins.values():
        if pin.use in SUPPLY_USES:
            continue
        for _, x1, y1, x2, y2 in pin.shapes:
            if x1 <= tolerance:
                sides.add("west")
            if x2 >= macro.width - tolerance:
                sides.add("east")
            if y1 <= tolerance:
                sides.add("south")
            if y2 >= macro.height - tolerance:
                sides.add("north")
    return sides


def turn(side, orient):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient in ("FN", "S"):
        side = flip_x.get(side, side)
    if orient in ("FS", "S"):
        side = flip_y.get(side, side)
    return side


def layer_index(layers, name):
    if name not in layers:
        raise CheckError(f"layer {name} is not a routing layer of the technology")
    return layers.index(name)


# SETTINGS

def read_setting(path, name):
    # A Tcl comment may follow the value after a semicolon.
    pattern = re.compile(r"^\s*set\s+" + re.escape(name) + r"\s+([^\s;]+)\s*(;\s*#.*)?$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                return match.group(1)
    raise CheckError(f"{path} does not set {name}")


def top_layer_of(setting):
    match = re.fullmatch(r"(\w+)-(\w+)", setting)
    if not match:
        raise CheckError(f"layer range {setting} is not written as LOW-HIGH")
    return match.group(2)


# SCAN CHAINS

class ChainTracer:
    """Follows scan chains net by net through the netlist of a DEF."""

    def __init__(self, design, macros, block_master):
        self.design = design
        self.macros = macros
        self.block_master = block_master
        self.loads = {}
        self.outputs = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                component = design.components.get(inst)
                if component is None:
                    raise CheckError(f"net {net} names unknown instance {inst}")
                direction = self.direction(component.master, pin)
                if direction == "OUTPUT":
                    self.outputs[(inst, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.port_loads = {}
        for pin in design.pins.values():
            if pin.direction == "OUTPUT" and pin.name.startswith("scan_out"):
                self.port_loads.setdefault(pin.net, []).append(pin.name)

    def direction(self, master, pin):
        macro = self.macros.get(master)
        if macro is None:
            raise CheckError(f"no LEF for {master}")
        base = pin
        if base not in macro.pins and "[" in pin:
            base = pin.replace("\\", "")
        if base not in macro.pins:
            raise CheckError(f"{master} has no pin {pin}")
        return macro.pins[base].direction

    def master(self, inst):
        return self.design.components[inst].master

    def next_elements(self, net):
        """Scan elements and ports fed by a net, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_loads.get(current, []):
                found.append(("port", port))
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if master == self.block_master:
                    if pin.startswith("scan_in"):
                        found.append(("block", inst, pin))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", inst))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    output = self.outputs.get((inst, "Y"))
                    if output is not None:
                        pending.append(output)
        return found

    def output_net(self, inst, pin):
        return self.outputs.get((inst, pin))

    def trace(self, start_port, limit=100000):
        """Return (end port, flops, block chains) of the chain from a scan input."""
        net = self.design.pins[start_port].net
        flops = 0
        blocks = []
        visited = set()
        for _ in range(limit):
            found = self.next_elements(net)
            if len(found) != 1:
                names = ", ".join(" ".join(item[1:]) for item in found) or "nothing"
                raise CheckError(f"after {flops} flops the chain from {start_port} reaches {names}")
            element = found[0]
            if element[0] == "port":
                return element[1], flops, blocks
            inst = element[1]
            if inst in visited and element[0] != "block":
                raise CheckError(f"chain from {start_port} loops at {inst}")
            visited.add(inst)
            if element[0] == "block":
                index = element[2][len("scan_in"):]
                blocks.append((inst, index))
                net = self.output_net(inst, "scan_out" + index)
            elif element[0] == "flop":
                if SPARE_NAME.fullmatch(inst):
                    raise CheckError(f"chain from {start_port} passes the spare flop {inst}")
                flops += 1
                net = self.output_net(inst, "QN") or self.output_net(inst, "Q")
            else:
                net = self.output_net(inst, "Q")
            if net is None:
                raise CheckError(f"chain from {start_port} stops at {inst}")
        raise CheckError(f"chain from {start_port} has no end")


# CHECKS

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def run(self, name, check):
        try:
            detail = check()
        except CheckError as error:
            self.failed.append(name)
            print(f"FAIL {name}: {error}")
            return
        except (OSError, ValueError, KeyError, IndexError) as error:
            self.failed.append(name)
            print(f"FAIL {name}: could not run: {error}")
            return
        self.passed += 1
        print(f"PASS {name}: {detail}")


def microns(value, design):
    return value / design.units


def check_utilization(partition, macros, target):
    cell_area = 0.0
    for component in partition.components.values():
        macro = macros[component.master]
        if macro.cls == "CORE" and re.match(r"(FILLER|DECAP)", component.master):
            continue
        cell_area += macro.width * macro.height
    boxes = list(partition.rows)
    boxes += [bbox(c, macros, partition.units) for c in partition.components.values()
              if macros[c.master].cls == "BLOCK"]
    if not boxes:
        raise CheckError("the partition has no rows")
    x1 = min(b[0] for b in boxes)
    y1 = min(b[1] for b in boxes)
    x2 = max(b[2] for b in boxes)
    y2 = max(b[3] for b in boxes)
    core = microns(x2 - x1, partition) * microns(y2 - y1, partition)
    return f"{100 * cell_area / core:.1f}% of the core ({cell_area:.0f} of {core:.0f} um2), target {target:.0f}% once routed"


def check_keepouts(design, macros, keepout):
    margin = round(keepout * design.units)
    count = 0
    for component in design.components.values():
        if macros[component.master].cls != "BLOCK":
            continue
        count += 1
        box = bbox(component, macros, design.units)
        if component.halo and min(component.halo) >= margin:
            continue
        grown = (max(box[0] - margin, design.die[0]), max(box[1] - margin, design.die[1]),
                 min(box[2] + margin, design.die[2]), min(box[3] + margin, design.die[3]))
        if any(contains(blockage, grown) for blockage in design.placement_blockages):
            continue
        if not any(overlap(row, grown) for row in design.rows):
            continue
        raise CheckError(f"{component.name} in {design.path} has rows within {keepout} um and no halo or blockage")
    if count == 0:
        raise CheckError(f"{design.path} holds no macro")
    return f"{count} macros in {design.path} keep {keepout} um free"


def check_south_pins(macro):
    signal = {name: pin for name, pin in macro.pins.items() if pin.use not in SUPPLY_USES}
    if not signal:
        raise CheckError(f"{macro.name} has no signal pins")
    away = [name for name, pin in signal.items()
            if not pin.shapes or min(shape[2] for shape in pin.shapes) > 0.001]
    if away:
        raise CheckError(f"{len(away)} pins of {macro.name} are off the south edge, such as {away[0]}")
    return f"all {len(signal)} signal pins of {macro.name} on the south edge"


def check_partition_macros(partition, macros):
    centre_x = (partition.die[0] + partition.die[2]) / 2
    centre_y = (partition.die[1] + partition.die[3]) / 2
    lines = []
    for component in sorted(partition.components.values(), key=lambda c: c.name):
        macro = macros[component.master]
        if macro.cls != "BLOCK":
            continue
        if component.orient not in LEGAL_ORIENTATIONS:
            raise CheckError(f"{component.name} is turned to {DEF_ORIENTATION.get(component.orient, component.orient)}")
        sides = {turn(side, component.orient) for side in pin_sides(macro)}
        box = bbox(component, macros, partition.units)
        facing = {"east" if (box[0] + box[2]) / 2 < centre_x else "west",
                  "north" if (box[1] + box[3]) / 2 < centre_y else "south"}
        if not sides & facing:
            raise CheckError(f"{component.name} ({DEF_ORIENTATION[component.orient]}) has its pins on the "
                             f"{'/'.join(sorted(sides))} side, away from the middle")
        lines.append(f"{component.name} {DEF_ORIENTATION[component.orient]}")
    if not lines:
        raise CheckError("the partition holds no macro")
    return ", ".join(lines)


def partitions_of(top, master):
    found = [c for c in top.components.values() if c.master == master]
    if not found:
        raise CheckError(f"no instance of {master} in the top")
    return found


def check_partition_orientations(top, master, macros):
    centre_y = (top.die[1] + top.die[3]) / 2
    wrong = []
    for component in partitions_of(top, master):
        box = bbox(component, macros, top.units)
        north = (box[1] + box[3]) / 2 > centre_y
        want = "N" if north else "FS"
        if component.orient != want:
            wrong.append(f"{component.name} is {DEF_ORIENTATION.get(component.orient, component.orient)}, "
                         f"planned {DEF_ORIENTATION[want]}")
    if wrong:
        raise CheckError("; ".join(wrong))
    return "north row R0, south row MX"


def check_channels(top, master, macros, limit):
    boxes = sorted((bbox(c, macros, top.units) for c in partitions_of(top, master)), key=lambda b: (-b[1], b[0]))
    rows = {}
    for box in boxes:
        rows.setdefault(box[1], []).append(box)
    if len(rows) != 2:
        raise CheckError(f"partitions stand in {len(rows)} rows, not 2")
    widths = []
    for row in rows.values():
        row.sort()
        for left, right in zip(row, row[1:]):
            widths.append(microns(right[0] - left[2], top))
    if not widths:
        raise CheckError("no channel between partitions")
    if min(widths) <= 0 or max(widths) > limit:
        raise CheckError(f"channels from {min(widths):.3f} to {max(widths):.3f} um, allowed up to {limit} um")
    south, north = sorted(rows.values(), key=lambda r: r[0][1])
    spine = microns(north[0][1] - max(b[3] for b in south), top)
    return f"channels {min(widths):.3f} to {max(widths):.3f} um, spine {spine:.3f} um"


def check_outline(top, low, high):
    width = microns(top.die[2] - top.die[0], top)
    height = microns(top.die[3] - top.die[1], top)
    ratio = width / height
    if not low <= ratio <= high:
        raise CheckError(f"outline {width:.3f} x {height:.3f} um is {ratio:.2f}:1, wanted {low} to {high}")
    return f"outline {width:.3f} x {height:.3f} um, {ratio:.2f}:1"


def check_layers(top, partition, block, layers, top_settings, partition_settings, supply_layers):
    top_limit = layer_index(layers, top_layer_of(read_setting(top_settings, "signal_layers")))
    partition_limit = layer_index(layers, top_layer_of(read_setting(partition_settings, "signal_layers")))
    if top_limit > layer_index(layers, "M7"):
        raise CheckError(f"the top routes signals up to {layers[top_limit]}")
    if partition_limit > layer_index(layers, "M6"):
        raise CheckError(f"the partition routes signals up to {layers[partition_limit]}")
    shapes = [(shape[0], f"pin {name}") for name, pin in block.pins.items() for shape in pin.shapes]
    shapes += [(shape[0], "an obstruction") for shape in block.obstructions]
    for layer, what in shapes:
        if layer in layers and layer_index(layers, layer) > partition_limit:
            raise CheckError(f"the partition abstract has {what} on {layer}")
    supply = {layer_index(layers, layer) for layer in supply_layers}
    for design, limit in ((top, top_limit), (partition, partition_limit)):
        for name, pin in design.pins.items():
            if pin.use in SUPPLY_USES:
                continue
            for layer in pin.layers:
                if layer_index(layers, layer) > limit:
                    raise CheckError(f"pin {name} of {design.path} is on {layer}")
        for name, used in design.net_layers.items():
            for layer in used:
                if layer_index(layers, layer) > limit:
                    raise CheckError(f"net {name} of {design.path} is routed on {layer}")
        for name, used in design.special_layers.items():
            for layer in used:
                index = layer_index(layers, layer)
                if index in supply and design.special_use.get(name) not in SUPPLY_USES:
                    raise CheckError(f"signal net {name} of {design.path} uses {layer}")
                if design is partition and index > partition_limit:
                    raise CheckError(f"net {name} of the partition uses {layer}")
    return f"signals up to {layers[top_limit]} at the top and {layers[partition_limit]} in the partition, " \
           f"{' and '.join(supply_layers)} for supplies only"


def scan_flops_of(design):
    """(scan flops that belong on a chain, spare scan flops by name)"""
    scan = [c.name for c in design.components.values() if c.master.startswith("SDF")]
    spares = sorted(name for name in scan if SPARE_NAME.fullmatch(name))
    return len(scan) - len(spares), spares


def spare_flop_list(spares):
    if not spares:
        return "no spare flop"
    return f"{len(spares)} spare flops off the chains: {', '.join(spares)}"


def check_top_chains(top, macros, master, chains, per_block):
    tracer = ChainTracer(top, macros, master)
    lengths = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in top.pins:
            raise CheckError(f"no port {start}")
        end, flops, blocks = tracer.trace(start)
        if end != f"scan_out[{chain}]":
            raise CheckError(f"chain from {start} ends at {end}")
        want = (f"u_partition_{chain // per_block}", f"[{chain % per_block}]")
        if blocks != [want]:
            found = ", ".join(f"{inst} chain {index}" for inst, index in blocks) or "no partition"
            raise CheckError(f"chain {chain} passes {found}, not {want[0]} chain {want[1]}")
        lengths.append(flops)
    scan_flops, spares = scan_flops_of(top)
    if sum(lengths) != scan_flops:
        raise CheckError(f"{scan_flops - sum(lengths)} of {scan_flops} scan flops are off the chains")
    return f"{chains} chains from scan_in to scan_out, {min(lengths)} to {max(lengths)} top flops each; " \
           f"{spare_flop_list(spares)}"


def check_partition_chains(partition, macros, chains):
    tracer = ChainTracer(partition, macros, None)
    lengths = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in partition.pins:
            raise CheckError(f"the partition has no port {start}")
        end, flops, _ = tracer.trace(start)
        if end != f"scan_out[{chain}]":
            raise CheckError(f"partition chain from {start} ends at {end}")
        lengths.append(flops)
    inputs = [name for name in partition.pins if re.fullmatch(r"scan_in\[\d+\]", name)]
    if len(inputs) != chains:
        raise CheckError(f"the partition has {len(inputs)} scan inputs, not {chains}")
    scan_flops, spares = scan_flops_of(partition)
    if sum(lengths) != scan_flops:
        raise CheckError(f"{scan_flops - sum(lengths)} of {scan_flops} scan flops of the partition are off the chains")
    return f"{chains} chains of {min(lengths)} to {max(lengths)} flops; {spare_flop_list(spares)}"


# SPARE CELLS

class Spares:
    """The spare clusters of one level, with the nets on every pin."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.clusters = {}
        self.misnamed = []
        for component in design.components.values():
            if not component.name.startswith("spare_"):
                continue
            match = SPARE_NAME.fullmatch(component.name)
            if match is None:
                self.misnamed.append(component.name)
                continue
            self.clusters.setdefault(match.group(1), []).append((match.group(2), int(match.group(3)), component))
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
        self.centres = {}
        for index, members in self.clusters.items():
            points = [self.centre(component) for _, _, component in members]
            self.centres[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def centre(self, component):
        box = bbox(component, self.macros, self.design.units)
        return (box[0] + box[2]) / 2 / self.design.units, (box[1] + box[3]) / 2 / self.design.units

    def members(self, with_ties=False):
        for index in sorted(self.clusters):
            for kind, number, component in sorted(self.clusters[index], key=lambda m: (m[0], m[1])):
                if with_ties or kind != "tie":
                    yield index, kind, component

    def need_clusters(self):
        if not self.clusters:
            raise CheckError(f"{self.design.path} holds no spare cluster")

    def pins(self, component, direction):
        """Signal pins of the master in one direction."""
        macro = self.macros[component.master]
        return [name for name, pin in macro.pins.items()
                if pin.direction == direction and pin.use not in SUPPLY_USES]

    def drivers(self, net):
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin) is None or self.design.pins[pin].direction != "OUTPUT":
                    found.append(("PIN", pin))
                continue
            macro = self.macros[self.design.components[inst].master]
            if pin in macro.pins and macro.pins[pin].direction == "OUTPUT":
                found.append((inst, pin))
        return found


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def check_spare_mix(spares):
    spares.need_clusters()
    problems = [f"{name} does not follow spare_CC_KIND_N" for name in sorted(spares.misnamed)]
    indices = sorted(spares.clusters)
    expected = [f"{number:02d}" for number in range(len(indices))]
    if indices != expected:
        problems.append(f"clusters are numbered {', '.join(indices)}, not 00 to {expected[-1]}")
    for index in indices:
        found = {}
        for kind, number, component in spares.clusters[index]:
            found.setdefault(kind, []).append((number, component))
        for kind in sorted(set(found) - set(SPARE_MIX)):
            problems.append(f"cluster {index} holds {len(found[kind])} cells of unknown kind {kind}")
        for kind, (master, count) in SPARE_MIX.items():
            cells = found.get(kind, [])
            numbers = sorted(number for number, _ in cells)
            if numbers != list(range(count)):
                problems.append(f"cluster {index} has {kind} {', '.join(map(str, numbers)) or 'none'}, "
                                f"not 0 to {count - 1}")
            for number, component in cells:
                if component.master != master:
                    problems.append(f"{component.name} is {component.master}, not {master}")
    if problems:
        raise CheckError(f"{counted(len(problems), 'fault')}: {'; '.join(problems[:6])}")
    cells = sum(count for kind, (_, count) in SPARE_MIX.items() if kind != "tie")
    return f"{counted(len(indices), 'cluster')} (00 to {indices[-1]}) of {cells} spares " \
           f"and {SPARE_MIX['tie'][1]} ties each"


def check_spare_size(spares, radius):
    spares.need_clusters()
    unplaced = [c.name for _, _, c in spares.members(True) if c.status not in ("PLACED", "FIXED")]
    if unplaced:
        raise CheckError(f"{len(unplaced)} spare cells are not placed, such as {unplaced[0]}")
    worst = (0.0, None, None)
    outside = []
    for index, _, component in spares.members(True):
        x, y = spares.centre(component)
        cx, cy = spares.centres[index]
        distance = math.hypot(x - cx, y - cy)
        worst = max(worst, (distance, component.name, index), key=lambda item: item[0])
        if distance > radius:
            outside.append(f"{component.name} at {distance:.1f} um")
    if outside:
        raise CheckError(f"{counted(len(outside), 'cell')} beyond {radius:g} um of the cluster centre: "
                         f"{', '.join(outside[:5])}")
    return f"every cell within {worst[0]:.1f} um of its cluster centre (farthest {worst[1]}), limit {radius:g} um"


def check_spare_share(spares, low, high):
    spares.need_clusters()
    count = sum(1 for _ in spares.members())
    others = 0
    for component in spares.design.components.values():
        if SPARE_NAME.fullmatch(component.name) or component.name in spares.misnamed:
            continue
        if spares.macros[component.master].cls == "BLOCK" or UNCOUNTED.match(component.master):
            continue
        others += 1
    if others == 0:
        raise CheckError("no logic cell to compare the spares with")
    share = 100 * count / others
    detail = f"{count} spares against {others} logic cells, {share:.2f}% (allowed {low:g} to {high:g}%)"
    if not low <= share <= high:
        raise CheckError(detail)
    return detail


def check_spare_connections(spares):
    spares.need_clusters()
    faults = []
    inputs = 0
    for index, _, component in spares.members():
        macro = spares.macros[component.master]
        for pin in spares.pins(component, "INPUT"):
            if macro.pins[pin].use == "CLOCK":
                continue
            inputs += 1
            net = spares.net_of.get((component.name, pin))
            drivers = spares.drivers(net) if net else []
            own_ties = [inst for inst, _ in drivers
                        if inst != "PIN" and TIE_CELL.match(spares.design.components[inst].master)
                        and inst.startswith(f"spare_{index}_tie_")]
            if not net:
                faults.append(f"{component.name} {pin} is open")
            elif len(drivers) != 1 or not own_ties:
                source = ", ".join(" ".join(driver) for driver in drivers) or "nothing"
                faults.append(f"{component.name} {pin} is on {net}, driven by {source}, "
                              f"not by a tie of cluster {index}")
        for pin in spares.pins(component, "OUTPUT"):
            net = spares.net_of.get((component.name, pin))
            loads = [" ".join(item) for item in spares.design.nets.get(net, []) if item != (component.name, pin)]
            if loads:
                faults.append(f"{component.name} {pin} drives {net} ({', '.join(loads[:3])})")
    if faults:
        raise CheckError(f"{counted(len(faults), 'fault')}: {'; '.join(faults[:5])}")
    return f"{inputs} data inputs on their cluster's tie cells, no spare output connected"


def check_spare_clocks(spares):
    spares.need_clusters()
    register_clocks = set()
    for component in spares.design.components.values():
        if SPARE_NAME.fullmatch(component.name):
            continue
        if FLIP_FLOP.match(component.master) or CLOCK_GATE.match(component.master):
            for pin in spares.pins(component, "INPUT"):
                if spares.macros[component.master].pins[pin].use == "CLOCK":
                    net = spares.net_of.get((component.name, pin))
                    if net:
                        register_clocks.add(net)
    faults = []
    nets = {}
    flops = 0
    for _, _, component in spares.members():
        macro = spares.macros[component.master]
        clock_pins = [pin for pin in spares.pins(component, "INPUT") if macro.pins[pin].use == "CLOCK"]
        for pin in clock_pins:
            flops += 1
            net = spares.net_of.get((component.name, pin))
            masters = {inst: spares.design.components[inst].master
                       for inst, _ in spares.drivers(net) if inst != "PIN"} if net else {}
            gated = [inst for inst, master in masters.items() if CLOCK_GATE.match(master)]
            tied = [inst for inst, master in masters.items() if TIE_CELL.match(master)]
            if not net:
                faults.append(f"{component.name} {pin} is open")
            elif tied:
                faults.append(f"{component.name} {pin} is tied by {tied[0]}")
            elif net not in register_clocks:
                faults.append(f"{component.name} {pin} is on {net}, which clocks no register")
            elif gated:
                faults.append(f"{component.name} {pin} is on {net}, gated by {gated[0]}")
            else:
                nets[net] = nets.get(net, 0) + 1
    if flops == 0:
        raise CheckError("no spare has a clock pin")
    if faults:
        raise CheckError(f"{counted(len(faults), 'fault')}: {'; '.join(faults[:5])}")
    clocks = ", ".join(f"{net} ({count})" for net, count in sorted(nets.items()))
    return f"{flops} spare flops on ungated register clocks: {clocks}"


def check_spare_reach(spares, reach):
    spares.need_clusters()
    centres = list(spares.centres.items())
    registers = 0
    worst = (-1.0, None, None)
    for component in spares.design.components.values():
        if not FLIP_FLOP.match(component.master) or SPARE_NAME.fullmatch(component.name):
            continue
        registers += 1
        x, y = spares.centre(component)
        index, distance = min(((index, math.hypot(x - cx, y - cy)) for index, (cx, cy) in centres),
                              key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, component.name, index)
    if registers == 0:
        raise CheckError(f"{spares.design.path} holds no register")
    detail = f"largest distance {worst[0]:.1f} um, from {worst[1]} to cluster {worst[2]}, over {registers} registers " \
             f"(limit {reach:g} um)"
    if worst[0] > reach:
        raise CheckError(detail)
    return detail


def main():
    parser = argparse.ArgumentParser(description="Floorplan rules of the placed top and partition.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeatable")
    parser.add_argument("--partition-lef", required=True, help="abstract of the partition")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--partition-settings", required=True)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--keepout", type=float, default=1.0)
    parser.add_argument("--ratio", type=float, nargs=2, default=(4.5, 5.5))
    parser.add_argument("--utilization-target", type=float, default=54.0)
    parser.add_argument("--spare-share", type=float, nargs=2, default=(0.8, 1.5), metavar=("LOW", "HIGH"),
                        help="spares as a percentage of the logic cells")
    parser.add_argument("--spare-radius", type=float, default=10.0)
    parser.add_argument("--spare-reach", type=float, default=40.0)
    args = parser.parse_args()

    report = Report()
    macros, layers, sites = {}, [], {}
    loaded = {}

    def load():
        read_lef(args.tech_lef, macros, layers, sites)
        for path in args.lef:
            read_lef(path, macros, layers, sites)
        blocks = {}
        read_lef(args.partition_lef, blocks, layers, sites)
        if len(blocks) != 1:
            raise CheckError(f"{args.partition_lef} holds {len(blocks)} macros")
        macros.update(blocks)
        loaded["block"] = next(iter(blocks.values()))
        loaded["top"] = read_def(args.top_def, sites)
        loaded["partition"] = read_def(args.partition_def, sites)
        for design in (loaded["top"], loaded["partition"]):
            missing = {c.master for c in design.components.values()} - set(macros)
            if missing:
                raise CheckError(f"{design.path} uses cells without LEF: {', '.join(sorted(missing))}")
        return f"{len(macros)} masters, {len(loaded['top'].components)} top and " \
               f"{len(loaded['partition'].components)} partition instances"

    report.run("inputs", load)
    if report.failed:
        print(f"check_floorplan: {report.passed} passed, {len(report.failed)} failed")
        return 1
    top, partition, block = loaded["top"], loaded["partition"], loaded["block"]

    report.run("partition utilization", lambda: check_utilization(partition, macros, args.utilization_target))
    report.run("keep-outs", lambda: "; ".join(check_keepouts(d, macros, args.keepout) for d in (top, partition)))
    report.run("partition pins", lambda: check_south_pins(block))
    report.run("macro orientations", lambda: check_partition_macros(partition, macros))
    report.run("partition orientations", lambda: check_partition_orientations(top, block.name, macros))
    report.run("channels", lambda: check_channels(top, block.name, macros, args.channel_max))
    report.run("outline", lambda: check_outline(top, *args.ratio))
    report.run("routing layers", lambda: check_layers(top, partition, block, layers, args.top_settings,
                                                     args.partition_settings, ("M8", "M9")))
    report.run("partition scan chains", lambda: check_partition_chains(partition, macros, 4))
    report.run("top scan chains", lambda: check_top_chains(top, macros, block.name, 32, 4))

    for level, design in (("partition", partition), ("top", top)):
        spares = Spares(design, macros)
        report.run(f"{level} spare mix", lambda: check_spare_mix(spares))
        report.run(f"{level} spare cluster size", lambda: check_spare_size(spares, args.spare_radius))
        report.run(f"{level} spare share", lambda: check_spare_share(spares, *args.spare_share))
        report.run(f"{level} spare connections", lambda: check_spare_connections(spares))
        report.run(f"{level} spare clocks", lambda: check_spare_clocks(spares))
        report.run(f"{level} spare reach", lambda: check_spare_reach(spares, args.spare_reach))

    print(f"check_floorplan: {report.passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
