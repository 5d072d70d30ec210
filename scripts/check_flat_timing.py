#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import itertools
import re
import subprocess
import sys
from pathlib import Path

ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
REQUIRED = ("unannotated_drivers", "unannotated_loaded", "partial_drivers", "partial_loaded", "setup_wns",
            "setup_tns", "setup_violations", "hold_wns", "hold_tns", "hold_violations", "unclocked_registers")


class CheckError(Exception):
    pass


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

    def run(self, name, check):
        try:
            detail = check()
        except CheckError as error:
            self.item(name, False, str(error))
            return None
        except (OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
            self.item(name, False, f"could not run: {error}")
            return None
        self.item(name, True, detail)
        return detail


# INPUTS

def need(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(path).resolve()


def spef_header(path, design):
    divider = None
    name = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                name = line.split()[1].strip('"')
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    if name != design:
        raise CheckError(f"{path} is the SPEF of {name}, not of {design}")
    if divider != "/":
        raise CheckError(f"{path} divides names with {divider}, and the netlists with /")


# SPARE FLOPS
# Spare flops carry no logic, so no path ends at them, but they must be clocked so that
# an ECO can use them. They are found by name in the netlists.

SPARE_FLOP = re.compile(r"^\s*(SDF\w+)\s+\\?(spare_\d{2}_[a-z0-9]+_\d+)\s*\(")


def spare_flops(netlist):
    found = []
    with open(netlist) as stream:
        for line in stream:
            match = SPARE_FLOP.match(line)
            if match:
                found.append(match.group(2))
    return found


def read_spare_arrivals(folder, spares):
    """{spare flop: {clock: ps}} of the spare flops that the session saw clocked."""
    wanted = {f"{name}/CLK": name for name in spares}
    found = {}
    path = folder / "paths.arrivals.tsv"
    for line in path.read_text().splitlines():
        clock, pin, time = line.split("\t")
        if pin in wanted:
            found.setdefault(wanted[pin], {})[clock] = float(time)
    return found


def spare_table(spares, arrivals):
    """Lines of the spare flops' clock arrivals in ps, one column a session."""
    width = max(len(name) for name in spares)
    lines = [f"{'spare flop':<{width}}  " + "  ".join(f"{tag:>16}" for tag in arrivals)]
    for name in spares:
        cells = []
        for found in arrivals.values():
            clocks = (found or {}).get(name)
            if not clocks:
                cells.append("none")
            elif len(clocks) == 1:
                cells.append(f"{next(iter(clocks.values())):.1f}")
            else:
                cells.append("/".join(f"{clock} {time:.1f}" for clock, time in sorted(clocks.items())))
        lines.append(f"{name:<{width}}  " + "  ".join(f"{cell:>16}" for cell in cells))
    return lines


def partition_instances(netlist, module):
    pattern = re.compile(r"^\s*" + re.escape(module) + r"\s+(\S+)\s*\(")
    found = []
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                found.append(match.group(1))
    return found


# LIBERTY
# The timer passes no clock edge through an ICG cell whose enable or test enable is held
# at 1, which scan_shift does by test_mode, and would leave the gated registers untimed.
# The sessions read a copy of the sequential libraries without the condition on that arc.

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def patched_libraries(libraries, work):
    out = []
    folder = work / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    for path in libraries:
        path = need(path, "Liberty file")
        if "_SEQ_" not in path.name:
            out.append(path)
            continue
        lines = read_text(path).splitlines(keepends=True)
        kept = [line for line in lines if line.strip() != ICG_CONDITION]
        if len(kept) == len(lines):
            raise CheckError(f"{path} has no ICG arc condition to lift; the library has changed")
        target = folder / path.name.removesuffix(".gz")
        target.write_text("".join(kept))
        out.append(target)
    return out


# CLOCK-PATH SLEW LIMITS

def clock_path_limits(constraints):
    """{clock: lowest limit in ps} from every set_max_transition -clock_path in the SDC files."""
    limits = {}
    files = sorted(Path(constraints).rglob("*.sdc"))
    if not files:
        raise CheckError(f"no SDC file under {constraints}")
    for path in files:
        text = re.sub(r"\\\n", " ", path.read_text())
        for line in text.splitlines():
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
                continue
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            clocks = re.findall(r"get_clocks\s+\{?([\w\s*]+)\}?\]", line)
            if len(values) != 1 or not clocks:
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
            for clock in clocks[0].split():
                limits[clock] = min(float(values[0]), limits.get(clock, float("inf")))
    return limits


# PARASITICS
# Sign-off's netlist and SPEF of a level, or, before its whole run, an extraction of the
# flow's final layout here, netlist and SPEF from one session so that names agree.

def extract(args, work, design, layout, extra_lefs):
    layout = need(layout, "layout")
    rules = need(args.extraction_rules, "extraction rules")
    if not args.lef:
        raise CheckError("an extraction needs the LEF files")
    folder = work / "extract" / design
    folder.mkdir(parents=True, exist_ok=True)
    netlist, spef, stamp = folder / "final.v", folder / "final.spef", folder / "source.txt"
    source = f"{layout} {layout.stat().st_mtime_ns} {layout.stat().st_size}"
    if stamp.is_file() and stamp.read_text() == source and netlist.is_file() and spef.is_file():
        return netlist, spef
    stamp.unlink(missing_ok=True)
    lines = [f"read_lef {{{need(lef, 'LEF')}}}" for lef in args.lef + extra_lefs]
    lines += [
        f"read_def {{{layout}}}",
        f"set extract_rules {{{rules}}}",
        f"set extract_spef {{{spef}}}",
        f"set extract_netlist {{{netlist}}}",
        f"source {{{Path(__file__).resolve().parent / 'check_flat_extract.tcl'}}}",
    ]
    script = folder / "extract.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = folder / "extract.log"
    with open(log, "w") as stream:
        status = subprocess.run([args.extractor, "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0 or "EXTRACTION DONE" not in log.read_text(errors="replace"):
        raise CheckError(f"the extraction of {layout} stopped (exit {status}, {log})")
    stamp.write_text(source)
    return netlist, spef


def level_inputs(args, work, design, netlist, spefs, layout, ideal):
    """(netlist, {corner: SPEF}, where they come from) of one level."""
    given = dict(spefs)
    if layout and (netlist or given):
        raise CheckError(f"{design}: give either a layout or a netlist with SPEF files")
    if layout:
        netlist, spef = extract(args, work, design, layout, [] if design == args.partition else [args.partition_lef])
        spef_header(spef, design)
        return netlist, {corner: spef for corner in args.corners}, f"extracted here from {layout}"
    netlist = need(netlist, f"{design} netlist")
    if ideal:
        return netlist, {}, f"{netlist} without parasitics"
    found = {}
    for corner in args.corners:
        if corner not in given:
            raise CheckError(f"no {corner} SPEF for {design}")
        found[corner] = need(given[corner], f"{design} SPEF")
        spef_header(found[corner], design)
    return netlist, found, f"{netlist} with {', '.join(str(path) for path in found.values())}"


# FLAT PARASITICS
# The timer takes a net's parasitics from the driver's own level only, so a net that
# crosses a partition's edge would keep one side and lose the other (the spine wire behind
# every partition output). The sessions therefore link the design flat, and the SPEFs are
# rewritten to match: each partition copy gets its names under its instance, and the
# partition's side of every port net joins the top's net at the pin.

def spef_blocks(path):
    """Yields ("line", text) up to the first net, then ("net", [lines]) for each D_NET."""
    with open(path) as stream:
        block = None
        for line in stream:
            if block is None:
                if line.startswith("*D_NET"):
                    block = [line]
                else:
                    yield "line", line
            else:
                block.append(line)
                if line.startswith("*END"):
                    yield "net", block
                    block = None
        if block is not None:
            raise CheckError(f"{path}: the last net has no *END")


def read_spef_parts(path):
    """(header lines, {index: name}, port names, port section lines, nets as a generator) of a SPEF."""
    blocks = spef_blocks(path)
    header, names, ports, port_lines = [], {}, set(), []
    section = "header"
    for kind, item in blocks:
        if kind == "net":
            return header, names, ports, port_lines, itertools.chain([item], (net for _, net in blocks))
        words = item.split()
        if words and words[0] == "*NAME_MAP":
            section = "names"
        elif words and words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            section = "ports"
            port_lines.append(item)
        elif section == "header":
            header.append(item)
        elif section == "names" and words:
            names[words[0]] = words[1]
        elif section == "ports":
            port_lines.append(item)
            if words and words[0] != "*PORTS":
                ports.add(names.get(words[0], words[0]))
    return header, names, ports, port_lines, iter(())


def net_sections(block):
    """{section: [word lists]} of one D_NET block, with its first line's words under '*D_NET'."""
    sections = {"*D_NET": [block[0].split()], "*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in sections:
            current = words[0]
        elif words[0] == "*END":
            break
        elif current == "*CONN" and words[0] in ("*P", "*I") or current in ("*CAP", "*RES") and words[0].isdigit():
            sections[current].append(words)
        else:
            raise CheckError(f"cannot read '{line.strip()}' in net {block[0].split()[1]}")
    return sections


def port_nets(path):
    """(names, ports, {port: D_NET block}, the port nets' own names) of the partition's port nets."""
    _, names, ports, _, nets = read_spef_parts(path)
    found = {}
    keys = set()
    for block in nets:
        for line in block:
            if line.startswith("*P "):
                port = line.split()[1]
                found[names.get(port, port)] = block
                keys.add(block[0].split()[1])
            elif line.startswith("*CAP"):
                break
    return names, ports, found, keys


# A coupling capacitor to a node that is named differently in the flat design is written
# as a grounded one, which is what the timer makes of every coupling capacitor here.

def merge_port_net(block, names, ports, instance, joint, offset, port_keys):
    """CONN, CAP and RES word lists of a partition port net, named into the top's net."""
    own = block[0].split()[1]
    sections = net_sections(block)
    own_ports = {names.get(words[1], words[1]) for words in sections["*CONN"] if words[0] == "*P"}

    def foreign(token):
        base = token.partition(":")[0]
        name = names.get(token, token)
        return name in ports and name not in own_ports or base in port_keys and base != own

    def node(token):
        if names.get(token, token) in own_ports:
            return joint
        base, colon, suffix = token.partition(":")
        if not colon:
            raise CheckError(f"cannot place node {token} of partition net {names.get(own, own)}")
        if base == own and suffix.isdigit():
            return f"{joint.partition(':')[0]}:{offset + int(suffix)}"
        return f"{instance}/{names.get(base, base)}:{suffix}"

    conn = [["*I", node(words[1])] + words[2:] for words in sections["*CONN"] if words[0] == "*I"]
    cap = []
    for words in sections["*CAP"]:
        words = grounded(words, foreign)
        cap.append([words[0]] + [node(word) for word in words[1:-1]] + words[-1:])
    res = [[node(word) if index in (1, 2) else word for index, word in enumerate(words)] for words in sections["*RES"]]
    return conn, cap, res, float(block[0].split()[2])


INSTANCE_MARK = "\x01"
NUMBER = re.compile(r"[-+]?[0-9.]+(e[-+]?[0-9]+)?", re.IGNORECASE)


def mark_names(block, port_keys, ports):
    """The net's lines, with a mark before every name that the name map does not hold."""
    lines = []
    section = None
    for line in block:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
        if section == "*CAP" and len(words) == 4:
            words = grounded(words, lambda word: word.partition(":")[0] in port_keys or word in ports)
            line = " ".join(words) + "\n"
        if not words or all(word.startswith("*") or NUMBER.fullmatch(word) for word in words[1:]):
            lines.append(line)
            continue
        if words[0] in ("*D_NET", "*I"):
            places = [1]
        elif words[0].isdigit():
            places = range(1, len(words) - 1)
        else:
            lines.append(line)
            continue
        for place in places:
            if not words[place].startswith("*"):
                words[place] = f"{INSTANCE_MARK}/{words[place]}"
        lines.append(" ".join(words) + "\n")
    return lines


def grounded(words, outside):
    """A CAP line's words, a coupling capacitor to a node outside made a grounded one."""
    if len(words) == 4 and outside(words[1]):
        return [words[0], words[2], words[3]]
    if len(words) == 4 and outside(words[2]):
        return [words[0], words[1], words[3]]
    return words


def ground_pins(block, placed):
    """The net's lines, with coupling capacitors to a partition's pins grounded."""
    lines = []
    section = None
    for line in block:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
        if section == "*CAP" and len(words) == 4:
            line = " ".join(grounded(words, lambda word: word.partition(":")[0] in placed)) + "\n"
        lines.append(line)
    return lines


def write_top_spef(top_spef, instances, target, part_names, part_ports, part_nets, port_keys):
    """Writes the top's SPEF with the partitions' port nets joined in; returns how many were joined."""
    header, top_names, _, top_ports, nets = read_spef_parts(top_spef)
    placed = {index: name for index, name in top_names.items() if name in instances}
    placed.update({name: name for name in instances})
    joined = 0
    with open(target, "w") as out:
        out.writelines(header)
        if top_names:
            out.write("\n*NAME_MAP\n")
            out.writelines(f"{index} {name}\n" for index, name in top_names.items())
            out.write("\n")
        out.writelines(top_ports)
        out.write("\n")
        for block in nets:
            pins = [line.split()[1] for line in block if line.startswith("*I ")]
            crossing = [pin for pin in pins if pin.partition(":")[0] in placed]
            if not crossing:
                out.writelines(ground_pins(block, placed))
                continue
            sections = net_sections(block)
            ref = sections["*D_NET"][0][1]
            total = float(sections["*D_NET"][0][2])
            conn = [words for words in sections["*CONN"] if words[1] not in crossing]
            cap = list(sections["*CAP"])
            res = list(sections["*RES"])
            renamed = {}
            for number, pin in enumerate(crossing, 1):
                base, _, port = pin.partition(":")
                joint = f"{ref}:{number * 1000000}"
                renamed[pin] = joint
                inner = part_nets.get(port)
                if inner is None:
                    continue
                more = merge_port_net(inner, part_names, part_ports, placed[base], joint, number * 1000000, port_keys)
                conn += more[0]
                cap += more[1]
                res += more[2]
                total += more[3]
                joined += 1
            out.write(f"*D_NET {ref} {total:g}\n*CONN\n")
            out.writelines(" ".join(words) + "\n" for words in conn)
            cap = [grounded(words, lambda word: word.partition(":")[0] in placed and word not in renamed)
                   for words in cap]
            for name, lines in (("*CAP", cap), ("*RES", res)):
                out.write(name + "\n")
                for index, words in enumerate(lines, 1):
                    out.write(" ".join([str(index)] + [renamed.get(word, word) for word in words[1:]]) + "\n")
            out.write("*END\n\n")
    return joined


def write_flat_spefs(partition_spef, top_spef, instances, folder, top_name):
    """Writes the top's SPEF and one for each partition copy; returns their paths and the joined nets."""
    folder.mkdir(parents=True, exist_ok=True)
    part_names, part_ports, part_nets, port_keys = port_nets(partition_spef)
    paths = []
    joined = 0
    if top_spef is not None:
        paths.append(folder / "top.spef")
        joined = write_top_spef(top_spef, instances, paths[0], part_names, part_ports, part_nets, port_keys)

    # Every copy holds the same nets under its own name map.
    header, _, _, _, nets = read_spef_parts(partition_spef)
    body = folder / "partition_nets.part"
    with open(body, "w") as out:
        for block in nets:
            if not any(line.startswith("*P ") for line in block):
                out.writelines(mark_names(block, port_keys, part_ports))
    for instance in instances:
        path = folder / f"{instance}.spef"
        with open(path, "w") as out:
            out.writelines(re.sub(r"^\*DESIGN .*", f'*DESIGN "{top_name}"', line) for line in header)
            if part_names:
                out.write("\n*NAME_MAP\n")
                out.writelines(f"{index} {instance}/{name}\n" for index, name in part_names.items())
                out.write("\n")
            with open(body) as stream:
                while chunk := stream.read(1 << 24):
                    out.write(chunk.replace(INSTANCE_MARK, instance))
        paths.append(path)
    body.unlink()
    return paths, joined


def flat_parasitics(work, corner, partition_spef, top_spef, instances, top_name):
    """The flat SPEFs of one corner, written again only when an input has changed."""
    folder = work / "parasitics" / corner
    stamp = folder / "source.txt"
    sources = [Path(__file__).resolve(), partition_spef] + ([top_spef] if top_spef else [])
    source = " ".join(f"{path} {path.stat().st_mtime_ns} {path.stat().st_size}" for path in sources)
    source += " " + " ".join(instances)
    names = (["top.spef"] if top_spef else []) + [f"{instance}.spef" for instance in instances]
    if stamp.is_file() and stamp.read_text() == source and all((folder / name).is_file() for name in names):
        joined = int((folder / "joined.txt").read_text())
        return [folder / name for name in names], joined
    stamp.unlink(missing_ok=True)
    for stale in folder.glob("*.spef"):
        stale.unlink()
    paths, joined = write_flat_spefs(partition_spef, top_spef, instances, folder, top_name)
    (folder / "joined.txt").write_text(str(joined))
    stamp.write_text(source)
    return paths, joined


# SESSIONS

def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def write_session(args, work, mode, corner, inputs, slew_limits):
    folder = work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()
    sdc = need(Path(args.sdc_dir) / f"{mode}.sdc", "constraint file")
    header = folder / "session.tcl"
    lines = [
        f"set flat_lefs {tcl_list(inputs['lefs'])}",
        f"set flat_libs {tcl_list(inputs['libraries'][corner])}",
        f"set flat_netlists {tcl_list(inputs['netlists'])}",
        f"set flat_top {args.top}",
        f"set flat_spefs {tcl_list(inputs['spefs'][corner])}",
        f"set flat_root {{{Path(args.root).resolve()}}}",
        f"set flat_sdc {{{sdc}}}",
        f"set flat_sram_cells {tcl_list(args.sram_cells)}",
        f"set flat_clock_slew {{{min(slew_limits.values()) if slew_limits else ''}}}",
        f"set flat_results {{{folder / 'results.txt'}}}",
        f"set flat_paths {{{folder / 'paths'}}}",
        f"source {{{Path(__file__).resolve().parent / 'check_flat_timing.tcl'}}}",
    ]
    header.write_text("\n".join(lines) + "\n")
    return folder, header


def run_session(args, folder, header):
    log = folder / "timer.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run([args.timer, "-no_init", "-no_splash", "-exit", str(header)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {args.timeout} s"
    text = log.read_text(errors="replace")
    if status != 0 or "FLAT TIMING DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")] or text.splitlines()[-3:]
        return f"the timer stopped (exit {status}, {log}): {' | '.join(errors[:3])}"
    return None


def read_results(folder):
    values = {}
    examples = {}
    slews = []
    for line in (folder / "results.txt").read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].endswith("_example"):
            examples.setdefault(words[0], []).append(words[1])
        elif words[0] == "clock_slew_over" and len(words) == 3:
            slews.append((int(words[1]), float(words[2])))
        elif len(words) == 2:
            values[words[0]] = float(words[1])
        else:
            raise CheckError(f"{folder / 'results.txt'}: cannot read '{line}'")
    missing = [key for key in REQUIRED if key not in values]
    if missing:
        raise CheckError(f"{folder / 'results.txt'} lacks {', '.join(missing)}")
    return values, examples, slews


def read_arrivals(folder, instances):
    """{clock: {"top": [ps], instance: [ps]}}"""
    found = {}
    path = folder / "paths.arrivals.tsv"
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"{path}: cannot read '{line}'")
        clock, pin, time = fields[0], fields[1], float(fields[2])
        level = next((inst for inst in instances if pin.startswith(inst + "/")), "top")
        found.setdefault(clock, {}).setdefault(level, []).append(time)
    if not found:
        raise CheckError(f"{path} holds no register")
    return found


def skew_detail(arrivals, instances, limit):
    lines = []
    ok = True
    for clock in sorted(arrivals):
        levels = arrivals[clock]
        every = [time for times in levels.values() for time in times]
        spread = max(every) - min(every)
        top = levels.get("top", [])
        inner = [time for inst in instances for time in levels.get(inst, [])]
        parts = [f"{clock} {len(every)} registers from {min(every):.1f} to {max(every):.1f} ps, spread {spread:.1f} ps"]
        if top:
            parts.append(f"top {min(top):.1f} to {max(top):.1f} mean {sum(top) / len(top):.1f}")
        if inner:
            parts.append(f"partitions {min(inner):.1f} to {max(inner):.1f} mean {sum(inner) / len(inner):.1f}")
            missing = [inst for inst in instances if inst not in levels]
            if missing:
                ok = False
                parts.append(f"no register seen in {', '.join(missing)}")
            # Only a clock that reaches both levels has a skew across the hierarchy.
            if top and spread > limit:
                ok = False
        lines.append(", ".join(parts))
    if not any(inst in levels for levels in arrivals.values() for inst in instances):
        raise CheckError("no partition register is clocked")
    return ok, f"limit {limit:g} ps; " + "; ".join(lines)


def judge(report, args, mode, corner, folder, error, instances, preview, slew_limits, spares):
    """Reports the items of one session and returns the spare flops' arrivals, or None."""
    tag = f"{mode} {corner}"
    items = ["parasitics", "clocked registers", "setup", "hold", "skew"] + \
        (["clock-path slew"] if slew_limits else []) + ["spare clocks"]
    if error:
        for item in items:
            report.item(f"{item} {tag}", False, error)
        return None
    try:
        values, examples, slews = read_results(folder)
        arrivals = read_arrivals(folder, instances)
        spare_arrivals = read_spare_arrivals(folder, spares)
    except (CheckError, OSError, ValueError) as problem:
        for item in items:
            report.item(f"{item} {tag}", False, f"could not read the session: {problem}")
        return None

    loaded = int(values["unannotated_loaded"])
    partial = int(values["partial_loaded"])
    if values["unannotated_drivers"] < 0 or values["partial_drivers"] < 0:
        report.item(f"parasitics {tag}", False, "the annotation report lacks its counts")
    else:
        detail = f"{loaded} loaded drivers without parasitics and {partial} with part of their net " \
                 f"({int(values['unannotated_drivers'])} and {int(values['partial_drivers'])} with unloaded ones)"
        named = examples.get("unannotated_example", []) + examples.get("partial_example", [])
        if named:
            detail += ", such as " + ", ".join(named[:3])
        if preview:
            detail += "; the top has no parasitics in this run"
        report.item(f"parasitics {tag}", loaded == 0 and partial == 0 and not preview, detail)

    unclocked = int(values["unclocked_registers"])
    detail = f"{unclocked} registers without a clock arrival"
    if examples.get("unclocked_example"):
        detail += ", such as " + ", ".join(examples["unclocked_example"][:3])
    report.item(f"clocked registers {tag}", unclocked == 0, detail)

    for check in ("setup", "hold"):
        wns, tns, count = values[f"{check}_wns"], values[f"{check}_tns"], int(values[f"{check}_violations"])
        report.item(f"{check} {tag}", wns >= 0 and count == 0,
                    f"WNS {wns:+.1f} ps, TNS {tns:.1f} ps, {count} failing endpoints ({folder}/paths.{check}.rpt)")

    try:
        ok, detail = skew_detail(arrivals, instances, args.skew_limit)
    except CheckError as problem:
        ok, detail = False, str(problem)
    report.item(f"skew {tag}", ok, detail)

    if slew_limits:
        limit = min(slew_limits.values())
        if len(slews) != 1:
            report.item(f"clock-path slew {tag}", False, "the session did not measure the clock pins")
        else:
            over, worst = slews[0]
            report.item(f"clock-path slew {tag}", over == 0, f"{over} clock pins over {limit:g} ps" +
                        (f", worst {worst:.1f} ps" if over else ""))

    missing = [name for name in spares if name not in spare_arrivals]
    times = [time for clocks in spare_arrivals.values() for time in clocks.values()]
    if not spares:
        report.item(f"spare clocks {tag}", False, "the netlists hold no spare flop")
    elif missing:
        report.item(f"spare clocks {tag}", False, f"{len(missing)} of {len(spares)} spare flops without a clock "
                                                  f"arrival: {', '.join(missing[:5])}")
    else:
        report.item(f"spare clocks {tag}", True, f"{len(spares)} spare flops clocked, arrivals "
                                                 f"{min(times):.1f} to {max(times):.1f} ps")
    return spare_arrivals


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every partition copy.")
    parser.add_argument("--root", default=".")
    parser.add_argument("--top", default="hsr_top")
    parser.add_argument("--top-netlist", help="the top's final netlist, with --top-spef")
    parser.add_argument("--top-spef", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--top-layout", help="the top's final DEF, extracted here in place of a netlist and SPEF")
    parser.add_argument("--no-top-parasitics", action="store_true",
                        help="time the top's wires as ideal; every parasitics item then fails")
    parser.add_argument("--partition", default="hsr_partition")
    parser.add_argument("--partition-netlist", help="the partition's final netlist, with --partition-spef")
    parser.add_argument("--partition-spef", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--partition-layout", help="the partition's final DEF, extracted here")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, repeatable")
    parser.add_argument("--extraction-rules", help="the kit's extraction rules, for an extraction")
    parser.add_argument("--partition-lef", help="the partition's abstract, for an extraction of the top")
    parser.add_argument("--extractor", default="openroad")
    parser.add_argument("--instances", type=int, default=8, help="partition copies expected in the top")
    parser.add_argument("--sdc-dir", required=True, help="folder with MODE.sdc of the top")
    parser.add_argument("--constraints", required=True, help="folder searched for clock-path slew limits")
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--sram-cells", nargs="+", default=["*/fakeram_256x128", "*/fakeram7_64x256"])
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--timer", default="openroad")
    args = parser.parse_args()

    report = Report()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    slew_limits = {}
    try:
        slew_limits = clock_path_limits(args.constraints)
    except (CheckError, OSError) as problem:
        report.item("clock-path slew", False, str(problem))
    else:
        if not slew_limits:
            report.item("clock-path slew", True,
                        f"not applicable: no SDC under {args.constraints} sets set_max_transition -clock_path, "
                        "so clock pins carry only Liberty's limits, which sign-off's electrical check judges")
        else:
            print("clock-path slew limits: " + ", ".join(f"{clock} {limit:g} ps" for clock, limit in slew_limits.items()) +
                  "; every clock pin is held to the lowest")

    inputs = {}

    def load():
        libraries = {}
        for corner in args.corners:
            chosen = [path for name, path in args.liberty if name == corner]
            if not chosen:
                raise CheckError(f"no Liberty file for corner {corner}")
            libraries[corner] = patched_libraries(chosen, work)
        partition_netlist, partition_spefs, partition_source = level_inputs(
            args, work, args.partition, args.partition_netlist, args.partition_spef, args.partition_layout, False)
        top_netlist, top_spefs, top_source = level_inputs(
            args, work, args.top, args.top_netlist, args.top_spef, args.top_layout, args.no_top_parasitics)
        instances = partition_instances(top_netlist, args.partition)
        if len(instances) != args.instances:
            raise CheckError(f"{top_netlist} holds {len(instances)} copies of {args.partition}, not {args.instances}")
        if not args.lef:
            raise CheckError("the flat sessions need the LEF files")
        lefs = [need(lef, "LEF") for lef in args.lef]
        spefs = {}
        for corner in args.corners:
            spefs[corner], joined = flat_parasitics(work, corner, partition_spefs[corner], top_spefs.get(corner),
                                                    instances, args.top)
        spares = [f"{instance}/{name}" for instance in instances for name in spare_flops(partition_netlist)]
        spares += spare_flops(top_netlist)
        inputs.update(libraries=libraries, lefs=lefs, netlists=[partition_netlist, top_netlist], spefs=spefs,
                      instances=instances, spares=spares)
        return f"{len(instances)} copies of {args.partition}; partition {partition_source}; top {top_source}; " \
               f"{joined} partition port nets joined to the top's nets"

    if report.run("inputs", load) is None:
        if slew_limits:
            report.item("clock-path slew", False, "not measured, since the flat sessions could not start")
        print(f"check_flat_timing: {report.passed} passed, {len(report.failed)} failed")
        return 1

    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                folder, header = write_session(args, work, mode, corner, inputs, slew_limits)
            except CheckError as problem:
                report.item(f"session {mode} {corner}", False, str(problem))
                continue
            sessions.append((mode, corner, folder, header))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_session, args, folder, header): (mode, corner, folder)
                   for mode, corner, folder, header in sessions}
        outcomes = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}

    spare_arrivals = {}
    for mode, corner, folder, _ in sessions:
        spare_arrivals[f"{mode} {corner}"] = judge(report, args, mode, corner, folder, outcomes[(mode, corner, folder)],
                                                   inputs["instances"], args.no_top_parasitics, slew_limits,
                                                   inputs["spares"])

    if inputs["spares"]:
        print(f"Clock arrivals at the {len(inputs['spares'])} spare flops (ps):")
        for line in spare_table(inputs["spares"], spare_arrivals):
            print("  " + line)

    print(f"check_flat_timing: {report.passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
