#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Write a top configuration whose partitions draw the power of a partition run.")
    parser.add_argument("--config", required=True, help="the committed top configuration")
    parser.add_argument("--report", required=True, help="report.json of the partition's run on the same workload")
    parser.add_argument("--block", default="hsr_partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        power = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"macro_power_config: no power figure in {args.report}: {error}")
        return 1
    text = Path(args.config).read_text()
    pattern = rf"(?m)^macro_mw\.{re.escape(args.block)} = .*$"
    if len(re.findall(pattern, text)) != 1:
        print(f"macro_power_config: {args.config} has no single macro_mw.{args.block} line")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(re.sub(pattern, f"macro_mw.{args.block} = {power:.3f}", text))
    print(f"macro_power_config: {args.out}: {args.block} at {power:.3f} mW from {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
