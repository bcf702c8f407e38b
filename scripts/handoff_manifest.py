#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True, type=pathlib.Path, help="folder of the set")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="manifest to write")
    parser.add_argument("views", nargs="+",
                        help="views relative to the set; a name with * must match at least one file")
    args = parser.parse_args()

    faults = []
    listed = set()
    for view in args.views:
        if "*" in view:
            paths = sorted(args.set.glob(view))
            if not paths:
                faults.append(f"missing view {view}")
        else:
            paths = [args.set / view]
            if not paths[0].is_file():
                faults.append(f"missing view {view}")
                continue
        for path in paths:
            listed.add(path)
            if path.stat().st_size == 0:
                faults.append(f"empty view {path.relative_to(args.set)}")

    # the manifest itself is the only other file the set may hold
    files = sorted(path for path in args.set.rglob("*") if path.is_file())
    for path in files:
        if path not in listed and path.resolve() != args.out.resolve():
            faults.append(f"unexpected file {path.relative_to(args.set)}")

    for fault in faults:
        print(f"MISS {fault}")
    if faults:
        print(f"FAIL manifest: {len(faults)} faults in {args.set}")
        return 1

    lines = []
    total = 0
    for path in sorted(listed):
        size = path.stat().st_size
        total += size
        lines.append(f"{path.relative_to(args.set)}  {size}  {sha256(path)}")

    # A new file takes the manifest's place, so a linked copy of the set
    # never has its own manifest rewritten.
    partial = args.out.with_name(args.out.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    os.replace(partial, args.out)
    print(f"PASS manifest: {len(lines)} files, {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
