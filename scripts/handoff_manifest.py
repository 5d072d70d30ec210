#!/usr/bin/env python3
"""Writes MANIFEST.txt of a hand-off folder: each file with its size, sha256 and source."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--sources", required=True, help="folder of one-line source notes, one a file")
    parser.add_argument("--source-name", required=True, help="which databases the hand-off was built from")
    parser.add_argument("files", nargs="+", help="files of the hand-off, relative to --out")
    args = parser.parse_args()

    out = Path(args.out)
    sources = Path(args.sources)
    failures = []
    rows = []
    for name in args.files:
        path = out / name
        note = sources / name.replace("/", "_")
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        if not note.is_file() or not note.read_text().strip():
            failures.append(f"{name}: no source recorded")
            continue
        rows.append((name, path.stat().st_size, digest(path), note.read_text().strip()))

    # Anything else in the folder would be handed off without a source.
    listed = set(args.files) | {"MANIFEST.txt"}
    for path in sorted(out.rglob("*")):
        if path.is_file() and path.relative_to(out).as_posix() not in listed:
            failures.append(f"{path.relative_to(out).as_posix()}: not part of the hand-off")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"manifest: {len(failures)} problems, {out / 'MANIFEST.txt'} not written")

    width = max(len(name) for name, *_ in rows)
    lines = [f"# Waverly-HSR hand-off, built from the {args.source_name} databases",
             f"# {'file':<{width}}  {'bytes':>11}  {'sha256':<64}  source"]
    for name, size, sha, note in rows:
        lines.append(f"{name:<{width + 2}}  {size:>11}  {sha}  {note}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, {sum(size for _, size, _, _ in rows)} bytes")


if __name__ == "__main__":
    main()
