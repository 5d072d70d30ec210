#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(source) as stream:
        text = stream.read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"strip_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"strip_ports: no port {' '.join(sorted(missing))} in {source}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port} in {source}")

    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
