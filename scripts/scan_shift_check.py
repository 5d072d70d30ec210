#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys
from pathlib import Path

MARGIN_CYCLES = 320
MATCH_BITS = 128

KIT_COMBINATIONAL = ("AO", "INVBUF", "OA", "SIMPLE")
FLAVOURS = ("R", "L")

SPARE_NAME = re.compile(r"spare_\d{2}_[a-z0-9]+_\d+")
TIE_CELL = re.compile(r"TIE(HI|LO)")
SPARE_TIED_PINS = ("D", "SI", "SE")


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])",
    re.S,
)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"unparsed netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise CheckError(f"unparsed netlist text near: {text[position:position + 60]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.buses = {}       # net name -> (msb, lsb)
        self.instances = {}   # name -> (master, {pin bit: net bit})
        self.aliases = []     # (left net bit, right net bit) from assign


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of netlist")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def bounds(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bounds = self.bounds() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bounds is not None:
                        module.buses[name] = bounds
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, word)

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                value = self.take()
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def expression(self, module):
        """Returns the net bits, most significant first. Constants read as '1'b0' and so on."""
        value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", value):
            width = int(value.split("'")[0])
            return [f"const:{value}"] * width if width > 1 else [f"const:{value}"]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.buses:
            msb, lsb = module.buses[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text), path).modules()


# CHAIN TRACE
def cell_role(master):
    """(kind, input pin, output pin, inverts) of a cell that may carry a chain."""
    if re.match(r"SDFH", master):
        return ("flop", "SI", "QN", 1)
    if re.match(r"DLL", master):
        return ("latch", "D", "Q", 0)
    if re.match(r"(BUF|HB)", master):
        return ("buffer", "A", "Y", 0)
    if re.match(r"(INV|CKINV)", master):
        return ("inverter", "A", "Y", 1)
    return None


class Connectivity:
    def __init__(self, module):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(find(net), []).append((name, pin))

    def port_bit(self, name, bit):
        return self.find(f"{name}[{bit}]")


def trace_chains(module, chains, partition=None):
    """Follows each chain from scan_in[k]. partition: the partition's own trace, by chain."""
    net_of = Connectivity(module)
    scan_out_nets = {net_of.port_bit("scan_out", k): k for k in range(chains)}
    results = []
    on_chain = {}
    for chain in range(chains):
        result = {"chain": chain, "flops": 0, "latches": 0, "inversions": 0,
                  "partition_flops": 0, "elements": [], "error": None}
        net = net_of.port_bit("scan_in", chain)
        seen = set()
        while True:
            reached, inversions = next_elements(module, net_of, net, scan_out_nets)
            result["inversions"] += inversions
            if len(reached) == 0:
                last = result["elements"][-1][0] if result["elements"] else f"scan_in[{chain}]"
                result["error"] = f"broken after {last}: its output reaches no scan input"
                break
            if len(reached) > 1:
                names = ", ".join(sorted(str(item) for item in reached))
                result["error"] = f"forks at net {net} into {names}"
                break
            (kind, item), = reached
            if kind == "port":
                if item != chain:
                    result["error"] = f"ends at scan_out[{item}]"
                break
            name, pin = item
            if name in seen:
                result["error"] = f"loops back to {name}"
                break
            seen.add(name)
            master, pins = module.instances[name]
            if master == "hsr_partition":
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if partition is None or match is None:
                    result["error"] = f"enters partition {name} at {pin}"
                    break
                inner = partition[int(match.group(1))]
                if inner["error"]:
                    result["error"] = f"passes partition {name}, whose chain {match.group(1)} {inner['error']}"
                    break
                result["partition_flops"] += inner["length"]
                result["inversions"] += inner["inversions"]
                result["elements"].append((f"{name}/chain{match.group(1)}", "partition"))
                net = pins.get(f"scan_out[{match.group(1)}]")
            else:
                role, in_pin, out_pin, inverts = cell_role(master)
                result["flops" if role == "flop" else "latches"] += 1
                result["inversions"] += inverts
                result["elements"].append((name, role))
                on_chain[name] = chain
                net = pins.get(out_pin)
            if net is None:
                result["error"] = f"broken at {result['elements'][-1][0]}: output unconnected"
                break
            net = net_of.find(net)
        # a chain never ends on a synchronizer's first stage
        own = [name for name, kind in result["elements"] if kind == "flop"]
        if not result["error"] and own and own[-1] == result["elements"][-1][0] and "sync_stage1" in own[-1]:
            result["error"] = f"ends on the synchronizer stage {own[-1]}"
        result["length"] = result["flops"] + result["partition_flops"]
        result["inversions"] %= 2
        results.append(result)

    flops = [name for name, (master, _) in module.instances.items()
             if cell_role(master) and cell_role(master)[0] == "flop"]
    off_chain = sorted(name for name in flops if name not in on_chain and not SPARE_NAME.fullmatch(name))
    spares = [spare_state(module, net_of, name, on_chain.get(name)) for name in sorted(flops)
              if SPARE_NAME.fullmatch(name)]
    return results, off_chain, spares


def spare_state(module, net_of, name, chain):
    """A spare flop's chain, if any, and its data pins that no tie cell or constant holds."""
    _, pins = module.instances[name]
    loose = []
    for pin in SPARE_TIED_PINS:
        net = pins.get(pin)
        if net is None:
            loose.append(f"{pin} open")
            continue
        net = net_of.find(net)
        tied = net.startswith("const:") or any(
            TIE_CELL.match(module.instances[other][0]) for other, _ in net_of.loads.get(net, []))
        if not tied:
            loose.append(f"{pin} on {net}")
    return {"name": name, "chain": chain, "loose": loose}


def spare_faults(spares):
    """(chain or 'all', detail) for every spare flop on a chain or with a data pin not tied."""
    faults = []
    for spare in spares:
        if spare["chain"] is not None:
            faults.append((spare["chain"], f"spare flop {spare['name']} is on chain {spare['chain']}"))
        if spare["loose"]:
            faults.append(("all", f"spare flop {spare['name']} is not tied: {', '.join(spare['loose'])}"))
    return faults


def next_elements(module, net_of, net, scan_out_nets):
    """Scan elements and scan outputs reached from a net through buffers and inverters."""
    reached = set()
    inversions = 0
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, parity = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in scan_out_nets:
            reached.add(("port", scan_out_nets[current]))
            inversions = parity
        for name, pin in net_of.loads.get(current, []):
            master, pins = module.instances[name]
            if master == "hsr_partition":
                if pin.startswith("scan_in["):
                    reached.add(("element", (name, pin)))
                    inversions = parity
                continue
            role = cell_role(master)
            if role is None or pin != role[1]:
                continue
            if role[0] in ("flop", "latch"):
                reached.add(("element", (name, pin)))
                inversions = parity
            elif pins.get(role[2]) is not None:
                stack.append((net_of.find(pins[role[2]]), parity ^ role[3]))
    return reached, inversions


# MUTATIONS
def read_case(path, required):
    case = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            key, _, value = line.partition(" ")
            case.setdefault(key, []).append(value.strip())
    for key in required:
        if key not in case:
            raise CheckError(f"{path}: no '{key}' line")
    return case


def flop_at(trace, chain, position):
    flops = [name for name, kind in trace[chain]["elements"] if kind == "flop"]
    if trace[chain]["error"] or position >= len(flops):
        raise CheckError(f"chain {chain} of the reference netlist has no flop at position {position}")
    return flops[position]


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def rewrite_pin(text, instance, pin, net):
    """Connects one pin of one instance to another net in the netlist text."""
    start = re.search(r"\s" + re.escape(escape(instance).strip()) + r"\s*\(", text)
    if start is None:
        raise CheckError(f"instance {instance} not found in the netlist text")
    end = text.index(";", start.end())
    body = text[start.end():end]
    # an escaped name ends at white space
    net = f"{net} " if net.startswith("\\") else net
    new_body, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        raise CheckError(f"pin {pin} of {instance} not found")
    return text[:start.end()] + new_body + text[end:]


def pin_net(text, instance, pin):
    start = re.search(r"\s" + re.escape(escape(instance).strip()) + r"\s*\(", text)
    end = text.index(";", start.end())
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", text[start.end():end])
    return match.group(1)


def add_pin(text, instance, pin, net):
    """Connects a pin that the netlist text leaves out, as it does an open output."""
    start = re.search(r"\s" + re.escape(escape(instance).strip()) + r"\s*\(", text)
    if start is None:
        raise CheckError(f"instance {instance} not found in the netlist text")
    end = text.index(";", start.end())
    if re.search(r"\." + pin + r"\s*\(", text[start.end():end]):
        raise CheckError(f"pin {pin} of {instance} is already connected")
    return text[:start.end()] + f".{pin}({net}),\n    " + text[start.end():]


def spare_named(spares, name):
    if not any(spare["name"] == name for spare in spares):
        raise CheckError(f"the reference netlist has no spare flop {name}")
    return name


def mutate_netlist(text, trace, spares, case):
    """Applies the case's planned fault. Positions count the flops of a chain from scan_in."""
    kind = case["mutation"][0].split()
    if kind[0] == "spare-in-chain":
        # The spare takes the scan enable too, so that it shifts and only the spare rule finds it.
        chain, position = int(kind[1]), int(kind[2])
        spare = spare_named(spares, kind[3])
        flop = flop_at(trace, chain, position)
        text = rewrite_pin(text, spare, "SI", pin_net(text, flop, "SI"))
        text = rewrite_pin(text, spare, "SE", pin_net(text, flop, "SE"))
        text = add_pin(text, spare, "QN", "selftest_spare_q")
        text = rewrite_pin(text, flop, "SI", "selftest_spare_q")
        return add_wires(text, ["selftest_spare_q"])
    if kind[0] == "spare-untied":
        spare = spare_named(spares, kind[1])
        return rewrite_pin(text, spare, "SE", pin_net(text, flop_at(trace, 0, 0), "SE"))
    if kind[0] == "cut":
        chain, position = int(kind[1]), int(kind[2])
        flop = flop_at(trace, chain, position)
        text = rewrite_pin(text, flop, "SI", "selftest_cut")
        return add_wires(text, ["selftest_cut"])
    if kind[0] == "swap":
        chain_a, position_a, chain_b, position_b = map(int, kind[1:5])
        flop_a = flop_at(trace, chain_a, position_a)
        flop_b = flop_at(trace, chain_b, position_b)
        net_a = pin_net(text, flop_a, "SI")
        net_b = pin_net(text, flop_b, "SI")
        text = rewrite_pin(text, flop_a, "SI", net_b)
        return rewrite_pin(text, flop_b, "SI", net_a)
    if kind[0] == "scan-enable-low":
        flop = flop_at(trace, int(kind[1]), int(kind[2]))
        return rewrite_pin(text, flop, "SE", "1'b0")
    if kind[0] == "clock-inverted":
        flop = flop_at(trace, int(kind[1]), int(kind[2]))
        clock = pin_net(text, flop, "CLK")
        text = rewrite_pin(text, flop, "CLK", "selftest_clock_n")
        text = add_wires(text, ["selftest_clock_n"])
        cell = f" INVx1_ASAP7_75t_R selftest_clock_inverter (.A({clock}),\n    .Y(selftest_clock_n));\n"
        return text.replace("endmodule", cell + "endmodule", 1)
    raise CheckError(f"unknown mutation {kind[0]}")


def add_wires(text, names):
    declaration = "".join(f" wire {name};\n" for name in names)
    match = re.search(r"\n\s*wire\s", text)
    if match is None:
        raise CheckError("the netlist declares no wire")
    return text[:match.start() + 1] + declaration + text[match.start() + 1:]


# CELL MODELS
def write_cell_models(kit_dir, out_dir):
    """Combinational cells of the kit in both flavours. The kit ships models of the R
    flavour only, and its sequential models rest on tables that the bench replaces."""
    paths = []
    for group in KIT_COMBINATIONAL:
        matches = sorted(Path(kit_dir).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(matches) != 1:
            raise CheckError(f"expected one {group} model file in {kit_dir}, found {len(matches)}")
        text = matches[0].read_text()
        text = re.sub(r"`ifdef _udp_def_\w+\s*`else\s*`define _udp_def_\w+\s*primitive.*?endprimitive\s*`endif",
                      "", text, flags=re.S)
        if "primitive" in text:
            raise CheckError(f"{matches[0]}: a primitive is left after the tables were removed")
        for flavour in FLAVOURS:
            path = Path(out_dir) / f"kit_{group.lower()}_{flavour}.v"
            path.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            paths.append(path)
    return paths


def defined_modules(paths):
    names = set()
    for path in paths:
        text = Path(path).read_text()
        names.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))
        names.update(re.findall(r"^`HSR_\w+\((\w+)\)", text, re.M))
    return names


# PREPARE
def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("observed.txt", "trace.json", "verdict.txt"):
        (out / stale).unlink(missing_ok=True)

    partition_trace = None
    parsed = {}
    if args.partition_netlist:
        parsed[args.partition_netlist] = read_netlist(args.partition_netlist)
        partition = parsed[args.partition_netlist].get("hsr_partition")
        if partition is None:
            raise CheckError(f"{args.partition_netlist} defines no module hsr_partition")
        partition_trace, partition_off, partition_spares = trace_chains(partition, 4)
        for result in partition_trace:
            print(f"partition chain {result['chain']}: {result['length']} flops"
                  + (f", {result['error']}" if result["error"] else ""))
        if partition_off:
            print(f"partition: {len(partition_off)} scan flops on no chain")
        faults = spare_faults(partition_spares)
        print(f"partition: {len(partition_spares)} spare flops, {len(faults) or 'no'} spare faults, "
              "judged by the partition's own check")

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise CheckError(f"{args.netlist} defines no module {args.top}")
    netlist_path = Path(args.netlist)
    mutation = None
    if args.case:
        case = read_case(args.case, ("mutation", "expect"))
        reference, _, reference_spares = trace_chains(modules[args.top], args.chains, partition_trace)
        text = mutate_netlist(netlist_path.read_text(), reference, reference_spares, case)
        netlist_path = out / "mutated.v"
        netlist_path.write_text(text)
        modules = read_netlist(netlist_path)
        mutation = case["mutation"][0]
        print(f"planned fault: {mutation}")

    trace, off_chain, spares = trace_chains(modules[args.top], args.chains, partition_trace)
    known = [result["length"] for result in trace if not result["error"]]
    flop_count = sum(1 for name, (master, _) in modules[args.top].instances.items()
                     if cell_role(master) and cell_role(master)[0] == "flop" and not SPARE_NAME.fullmatch(name))
    longest = max(known) if len(known) == args.chains else flop_count + sum(
        result["length"] for result in partition_trace or [])
    cycles = longest + MARGIN_CYCLES

    # stimulus, a random stream of its own for every chain
    streams = []
    for chain in range(args.chains):
        generator = random.Random(args.seed * 1000 + chain)
        streams.append("".join(generator.choice("01") for _ in range(cycles)))
    with open(out / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[chain][cycle] for chain in reversed(range(args.chains))) + "\n")

    # models and file list
    models = out / "models"
    models.mkdir(exist_ok=True)
    model_files = write_cell_models(args.kit_models, models)
    sources = [Path(path) for path in args.model] + model_files
    netlists = [netlist_path] + ([Path(args.partition_netlist)] if args.partition_netlist else [])
    available = defined_modules(sources + netlists)
    parsed[str(netlist_path)] = modules
    masters = set()
    for netlist in parsed.values():
        for module in netlist.values():
            masters.update(master for master, _ in module.instances.values())
    missing = sorted(masters - available)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    with open(out / "files.f", "w") as handle:
        for path in sources + netlists + [Path(path) for path in args.bench]:
            handle.write(f"{path.resolve()}\n")

    with open(out / "trace.json", "w") as handle:
        json.dump({"level": args.top, "chains": args.chains, "cycles": cycles, "seed": args.seed,
                   "netlist": str(netlist_path), "mutation": mutation, "trace": trace,
                   "off_chain": off_chain, "spares": spares, "streams": streams}, handle)
    (out / "cycles").write_text(f"{cycles}\n")
    print(f"{args.top}: {args.chains} chains traced, stimulus of {cycles} cycles in {out / 'stimulus.txt'}")


# JUDGE
def measure(observed, sources):
    """Smallest delay d and polarity p with observed[t] == sources[p][t - d] for every t >= d,
    where sources holds a stream and its complement."""
    cycles = len(observed)
    for delay in range(0, cycles - MATCH_BITS + 1):
        tail = observed[delay:]
        for polarity, source in enumerate(sources):
            if tail == source[:cycles - delay]:
                return delay, polarity
    return None


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def judge(args):
    out = Path(args.out)
    data = json.loads((out / "trace.json").read_text())
    chains = data["chains"]
    cycles = data["cycles"]
    observed_path = out / "observed.txt"
    if not observed_path.exists():
        raise CheckError(f"{observed_path} is missing: the simulation did not run to its end")
    lines = observed_path.read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise CheckError(f"{observed_path}: expected {cycles} lines of {chains} bits, "
                         f"found {len(lines)}")
    observed = ["".join(line[chains - 1 - chain] for line in lines).lower() for chain in range(chains)]
    streams = data["streams"]
    both = [(stream, invert(stream)) for stream in streams]

    failures = []
    rows = []
    for chain in range(chains):
        result = data["trace"][chain]
        if result["error"]:
            failures.append((chain, "trace", f"the netlist chain {result['error']}"))
        found = measure(observed[chain], both[chain])
        unknown = sum(1 for bit in observed[chain][-MATCH_BITS:] if bit not in "01")
        if found is None:
            crossed = None
            for other in range(chains):
                if other != chain:
                    hit = measure(observed[chain], both[other])
                    if hit is not None:
                        crossed = (other, hit[0])
                        break
            if crossed is not None:
                failures.append((chain, "crossed",
                                 f"scan_out[{chain}] carries the pattern of scan_in[{crossed[0]}] "
                                 f"after {crossed[1]} cycles"))
            else:
                failures.append((chain, "broken",
                                 f"scan_out[{chain}] never follows scan_in[{chain}] "
                                 f"({unknown} of the last {MATCH_BITS} samples unknown)"))
            rows.append((chain, result, None, None))
            continue
        length, polarity = found
        rows.append((chain, result, length, polarity))
        if not result["error"]:
            if length != result["length"]:
                failures.append((chain, "length", f"{length} cycles simulated, {result['length']} flops traced"))
            if polarity != result["inversions"]:
                failures.append((chain, "polarity",
                                 f"simulated {'inverting' if polarity else 'non-inverting'}, traced "
                                 f"{'inverting' if result['inversions'] else 'non-inverting'}"))

    if data["off_chain"]:
        failures.append(("all", "trace", f"{len(data['off_chain'])} scan flops are on no chain, "
                                         f"first {data['off_chain'][0]}"))
    spares = data["spares"]
    faults = spare_faults(spares)
    for chain, detail in faults:
        failures.append((chain, "spare", detail))

    # report
    print(f"Scan shift of {data['level']} ({data['netlist']}), {cycles} cycles, seed {data['seed']}")
    print("Timing-free simulation: zero-delay cell models, no clock tree timing and no SDF.")
    if data["mutation"]:
        print(f"Planned fault: {data['mutation']}")
    print(f"{'chain':>5}  {'own':>5}  {'partition':>9}  {'traced':>6}  {'simulated':>9}  {'inverts':>7}  "
          f"{'latches':>7}  verdict")
    failed_chains = {failure[0] for failure in failures}
    for chain, result, length, polarity in rows:
        traced = "-" if result["error"] else str(result["length"])
        simulated = "-" if length is None else str(length)
        inverts = "-" if polarity is None else ("yes" if polarity else "no")
        verdict = "FAIL" if chain in failed_chains else "pass"
        print(f"{chain:>5}  {result['flops']:>5}  {result['partition_flops']:>9}  {traced:>6}  {simulated:>9}  "
              f"{inverts:>7}  {result['latches']:>7}  {verdict}")
    if not data["off_chain"]:
        print(f"Every scan flop of {data['level']} is on a chain, spare flops aside.")
    if spares:
        print(f"Spare flops ({len(spares)}), which must be off the chains with D, SI and SE tied: "
              + ", ".join(spare["name"] for spare in spares))
    else:
        print(f"No spare flop in {data['level']}.")
    for chain, kind, detail in failures:
        print(f"FAIL {chain} {kind}: {detail}")

    # one result a chain, one for the flops left off the chains and one for the spare flops
    items = chains + 1 + (1 if spares else 0)
    failed = len([chain for chain in range(chains) if chain in failed_chains]) + (1 if data["off_chain"] else 0) \
        + (1 if faults else 0)
    print(f"{items - failed} passed, {failed} failed")
    with open(out / "verdict.txt", "w") as handle:
        for chain, kind, detail in failures:
            handle.write(f"{chain} {kind}\n")
    return 1 if failures else 0


# X CHECK CASES
def mutate_rtl(args):
    """Copies the RTL and deletes the first line that matches the case's pattern in its file."""
    case = read_case(args.case, ("file", "delete", "expect"))
    target = case["file"][0]
    pattern = re.compile(case["delete"][0])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source in args.sources:
        text = Path(source).read_text()
        if source == target:
            lines = text.splitlines(keepends=True)
            hits = [index for index, line in enumerate(lines) if pattern.search(line)]
            if not hits:
                raise CheckError(f"{target}: no line matches {pattern.pattern!r}")
            print(f"planned fault: {target} line {hits[0] + 1} removed: {lines[hits[0]].strip()}")
            del lines[hits[0]]
            text = "".join(lines)
        copy = out / source
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        written.append(copy)
    if target not in args.sources:
        raise CheckError(f"{target} is not among the RTL sources")
    with open(out / "files.f", "w") as handle:
        for path in written:
            handle.write(f"{path.resolve()}\n")
    (out / "expected.txt").write_text("".join(f"{name}\n" for name in case["expect"]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="trace the chains, write the stimulus, models and file list")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--partition-netlist")
    command.add_argument("--kit-models", required=True)
    command.add_argument("--model", action="append", default=[], help="model source, repeatable")
    command.add_argument("--bench", action="append", default=[], help="bench source, repeatable")
    command.add_argument("--case", help="bad input: a planned fault applied to a copy of the netlist")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)

    command = commands.add_parser("judge", help="compare the simulated scan outputs with the trace")
    command.add_argument("--out", required=True)

    command = commands.add_parser("mutate-rtl", help="write an RTL copy with one planned fault")
    command.add_argument("--case", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("sources", nargs="+")

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        if args.command == "judge":
            return judge(args)
        return mutate_rtl(args)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
