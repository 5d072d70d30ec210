#!/usr/bin/env python3
"""Replace the entries of some nets in a DEF's NETS section by those of a second DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """Index of each net entry in the NETS section: name -> (first line, last line)."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            return entries
        match = re.match(r"^\s*- (\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    raise ValueError("no END NETS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF whose entries are replaced")
    parser.add_argument("--take", required=True, help="DEF with the routed entries")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    with open(args.into) as stream:
        into = stream.readlines()
    with open(args.take) as stream:
        take = stream.readlines()
    into_entries = net_entries(into)
    take_entries = net_entries(take)

    replacements = {}
    for name in names:
        if name not in into_entries:
            sys.exit(f"FAIL: net {name} is not in {args.into}")
        if name not in take_entries:
            sys.exit(f"FAIL: net {name} is not in {args.take}")
        first, last = take_entries[name]
        entry = take[first:last + 1]
        # a net left with one pin needs no wire
        pins = len(re.findall(r"\( \S+ \S+ \)", "".join(entry).split("+")[0]))
        if pins > 1 and not any("ROUTED" in line for line in entry):
            sys.exit(f"FAIL: net {name} has {pins} pins and no routing in {args.take}")
        replacements[into_entries[name][0]] = (into_entries[name][1], entry)

    out = []
    index = 0
    while index < len(into):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(into[index])
            index += 1
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"spliced {len(replacements)} nets into {args.out}")


if __name__ == "__main__":
    main()
