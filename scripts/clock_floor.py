#!/usr/bin/env python3
"""Least delay at the slow corner of a repeated clock wire of a given length, for each
legal width of M6 and M7, from the kit's figures: the wire resistance and capacitance of its
RC settings (minimum width), the width table of its technology LEF and the buffers' delay
and slew tables of its slow Liberty.

The resistance of a wider wire is the sheet resistance over the width. Its capacitance is
taken as that of the minimum width, which a wider wire never undercuts, so every figure is a
lower bound on what a layout can reach. A stage is the buffer's table delay at the slew that
the stage before it hands on, plus the wire's Elmore delay into the next buffer's input.

Usage: clock_floor.py PLATFORM_DIR [--length UM] [--buffers BUFx24 BUFx16f ...]
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

WIDTHS = [0.032, 0.16, 0.288, 0.416, 0.544]   # the kit's width table on M6 and M7, um


def read_rc(platform):
    """Per-um resistance (ohm) and capacitance (fF) at minimum width, from setRC.tcl."""
    text = (Path(platform) / "setRC.tcl").read_text()
    found = {}
    for layer, ohms, cap in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", text):
        found[layer] = (float(ohms) * 1000.0, float(cap))    # kohm/um to ohm/um; fF/um
    for layer in ("M6", "M7"):
        if layer not in found:
            raise SystemExit(f"no RC figures for {layer} in setRC.tcl")
    return found


def read_table(body, kind):
    match = re.search(kind + r"\s*\(\w+\)\s*\{(.*?)\}", body, re.S)
    if not match:
        raise SystemExit(f"no {kind} table")
    block = match.group(1)
    index_1 = [float(v) for v in re.search(r'index_1\s*\("([^"]+)"\)', block).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\s*\("([^"]+)"\)', block).group(1).split(",")]
    rows = re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1))
    values = [[float(v) for v in row.split(",")] for row in rows]
    return index_1, index_2, values


def lookup(table, slew, load):
    index_1, index_2, values = table

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    x = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    y = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = values[i][j] * (1 - y) + values[i][j + 1] * y
    high = values[i + 1][j] * (1 - y) + values[i + 1][j + 1] * y
    return low * (1 - x) + high * x


def read_buffers(platform, names):
    path = Path(platform) / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
    text = gzip.open(path, "rt").read()
    buffers = {}
    for name in names:
        cell = f"{name}_ASAP7_75t_L"
        start = text.find(f"cell ({cell})")
        if start < 0:
            raise SystemExit(f"{cell} is not in {path.name}")
        body = text[start:text.find("\n  cell (", start + 1)]
        capacitance = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+)", body, re.S).group(1))
        output = body[body.find("pin (Y)"):]
        buffers[name] = {
            "input": capacitance,
            "delay": read_table(output, "cell_rise"),
            "slew": read_table(output, "rise_transition"),
        }
    return buffers


def chain_delay(buffer, stages, length, ohms, farads, end_load, first_slew=20.0):
    """Delay of stages equal segments, each a buffer driving length/stages of wire."""
    segment = length / stages
    slew = first_slew
    total = 0.0
    for stage in range(stages):
        load_pin = end_load if stage == stages - 1 else buffer["input"]
        wire_c = farads * segment
        total += lookup(buffer["delay"], slew, wire_c + load_pin)
        slew = lookup(buffer["slew"], slew, wire_c + load_pin)
        # Elmore delay of the distributed wire, ohm * fF = 1e-3 ps
        total += 1e-3 * ohms * segment * (wire_c / 2 + load_pin)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform")
    parser.add_argument("--length", type=float, default=560.0)
    parser.add_argument("--end-load", type=float, default=2.3, help="fF at the far end")
    parser.add_argument("--buffers", nargs="+", default=["BUFx12f", "BUFx16f", "BUFx24"])
    args = parser.parse_args()

    rc = read_rc(args.platform)
    buffers = read_buffers(args.platform, args.buffers)
    print(f"least delay of {args.length:.0f} um at SS with repeaters, in ps (stages in brackets)")
    print(f"{'layer':6s} {'width':>6s} {'ohm/um':>7s} {'fF/um':>6s}  " +
          "  ".join(f"{name:>13s}" for name in args.buffers))
    for layer in ("M6", "M7"):
        ohms_min, farads = rc[layer]
        for width in WIDTHS:
            ohms = ohms_min * WIDTHS[0] / width
            cells = []
            for name in args.buffers:
                best = min((chain_delay(buffers[name], stages, args.length, ohms, farads, args.end_load), stages)
                           for stage_count in [range(1, 31)] for stages in stage_count)
                cells.append(f"{best[0]:8.1f} ({best[1]:2d})")
            print(f"{layer:6s} {width:6.3f} {ohms:7.2f} {farads:6.3f}  " + "  ".join(f"{c:>13s}" for c in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
