#!/usr/bin/env python3

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--settings", default="")
    args = parser.parse_args()

    lines = []
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"{digest(path)}  {path}")
    settings = hashlib.sha256(args.settings.encode()).hexdigest()
    lines.append(f"{settings}  settings")
    text = "\n".join(lines) + "\n"

    # The stamp is rewritten only when a hash changes, so make, which compares dates,
    # reruns a stage only when the content of what it reads has changed.
    try:
        with open(args.stamp) as stream:
            if stream.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as stream:
        stream.write(text)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
