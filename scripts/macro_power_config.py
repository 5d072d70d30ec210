#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def replace_one(text, key, value, config):
    pattern = rf"(?m)^{re.escape(key)} = .*$"
    if len(re.findall(pattern, text)) != 1:
        raise ValueError(f"{config} has no single {key} line")
    return re.sub(pattern, lambda match: f"{key} = {value}", text)


def main():
    parser = argparse.ArgumentParser(
        description="Write a configuration whose partitions draw the power of a partition run, "
                    "or whose power runs on another workload of the bench.")
    parser.add_argument("--config", required=True, help="the committed configuration")
    parser.add_argument("--report", help="report.json of the partition's run on the same workload")
    parser.add_argument("--block", default="hsr_partition")
    parser.add_argument("--workload", help="bench run whose activity the power check takes, with its "
                                           "NAME_start_ns and NAME_end_ns markers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.report is None and args.workload is None:
        print("macro_power_config: give --report, --workload or both")
        return 1

    text = Path(args.config).read_text()
    said = []
    try:
        if args.report is not None:
            try:
                figures = json.loads(Path(args.report).read_text())["figures"]
                power = float(figures["power_mw"])
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise ValueError(f"no power figure in {args.report}: {error}")
            text = replace_one(text, f"macro_mw.{args.block}", f"{power:.3f}", args.config)
            said.append(f"{args.block} at {power:.3f} mW from {args.report}")
        if args.workload is not None:
            text = replace_one(text, "workload", f'"test={args.workload}"', args.config)
            text = replace_one(text, "from_ns", f'"{args.workload}_start_ns"', args.config)
            text = replace_one(text, "to_ns", f'"{args.workload}_end_ns"', args.config)
            said.append(f"workload {args.workload}")
    except ValueError as error:
        print(f"macro_power_config: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"macro_power_config: {args.out}: {', '.join(said)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
