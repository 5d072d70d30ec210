#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def shape_keys(layout, cell):
    keys = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            key = (info.layer, info.datatype, str(shape))
            keys[key] = keys.get(key, 0) + 1
    return keys


def trim_to(layout, cell, reference, reference_cell):
    """Removes the shapes that the cell holds more often than the reference does."""
    allowed = shape_keys(reference, reference_cell)
    seen = {}
    extra = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            key = (info.layer, info.datatype, str(shape))
            seen[key] = seen.get(key, 0) + 1
            if seen[key] > allowed.get(key, 0):
                extra.append((layer, shape))
    for layer, shape in extra:
        cell.shapes(layer).erase(shape)
    return len(extra)


def layer_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        size = cell.shapes(layer).size()
        if size:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = size
    return counts


def child_counts(cell):
    counts = {}
    for inst in cell.each_inst():
        name = inst.cell.name
        counts[name] = counts.get(name, 0) + inst.size()
    return counts


def compare(merged, source, names, what):
    problems = []
    for name in sorted(names):
        mine = merged.cell(name)
        theirs = source.cell(name)
        if mine is None:
            problems.append(f"{what} cell {name} is missing")
            continue
        if layer_counts(merged, mine) != layer_counts(source, theirs):
            problems.append(f"{what} cell {name} differs in its shapes")
        if child_counts(mine) != child_counts(theirs):
            problems.append(f"{what} cell {name} differs in its instances")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Removes what the merge read twice into a cell, and "
                                     "checks the merged GDS against the partition's and the kit's.")
    parser.add_argument("merged")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--cell-gds", action="append", default=[])
    parser.add_argument("--keep-doubles", action="store_true", help="check without removing")
    args = parser.parse_args()

    merged = db.Layout()
    merged.read(args.merged)
    top = merged.cell(args.top)
    partition = merged.cell(args.partition)
    if top is None or partition is None:
        sys.exit(f"merge_gds: {args.merged} lacks {args.top} or {args.partition}")
    source = db.Layout()
    source.read(args.partition_gds)
    theirs = source.cell(args.partition)
    if theirs is None:
        sys.exit(f"merge_gds: {args.partition_gds} has no cell {args.partition}")
    kit = db.Layout()
    for path in args.cell_gds:
        kit.read(path)
    kit_names = {cell.name for cell in kit.each_cell()}

    # The partition's GDS carries its own copies of the kit's cells and of the vias, which
    # the merge adds to the cells of the same name. Each cell keeps the shapes of its own
    # source, as often as they stand there, since some kit cells hold a shape twice.
    removed = 0
    if not args.keep_doubles:
        for cell in merged.each_cell():
            if cell.cell_index() in (top.cell_index(), partition.cell_index()):
                continue
            if cell.name in kit_names:
                removed += trim_to(merged, cell, kit, kit.cell(cell.name))
            elif source.cell(cell.name) is not None:
                removed += trim_to(merged, cell, source, source.cell(cell.name))

    # MIRRORED PARTITIONS
    # The stream places each partition by its origin, where DEF places the lower-left corner
    # of the turned outline. Mirrored about the x axis, the south row then lies one partition
    # height below its place, so every instance is moved until its outline starts at the point
    # that DEF gives.
    moved = 0
    places = []
    for inst in list(top.each_inst()):
        if inst.cell.name != args.partition:
            continue
        place = db.Point(inst.trans.disp.x, inst.trans.disp.y)
        places.append((inst, place))
        shift = place - inst.bbox().p1
        if shift != db.Vector(0, 0):
            inst.transform(db.Trans(shift))
            moved += 1

    # CHECKS
    problems = []
    for inst, place in places:
        if inst.bbox().p1 != place:
            problems.append(f"{args.partition} at {inst.trans} does not start at {place}")
        if inst.bbox().left < 0 or inst.bbox().bottom < 0:
            problems.append(f"{args.partition} at {inst.trans} lies below or left of the die")
    names = {source.cell(index).name for index in theirs.called_cells()} | {args.partition}
    problems += compare(merged, source, names, "partition")
    if partition.bbox() != theirs.bbox():
        problems.append(f"{args.partition} spans {partition.bbox()}, its GDS {theirs.bbox()}")
    used = {merged.cell(index).name for index in top.called_cells()}
    problems += compare(merged, kit, used & kit_names, "kit")
    placed = child_counts(top).get(args.partition, 0)
    if placed != args.instances:
        problems.append(f"{args.top} holds {placed} instances of {args.partition}, not {args.instances}")

    for problem in problems[:20]:
        print(f"merge_gds: {problem}")
    if problems:
        sys.exit(f"merge_gds: {len(problems)} problems")
    merged.write(args.out)
    print(f"merge_gds: {placed} x {args.partition} as in {args.partition_gds}, {len(names)} partition "
          f"and {len(used)} top cells checked, {removed} doubled shapes removed, {moved} mirrored partitions moved to their place")


if __name__ == "__main__":
    main()
