#!/usr/bin/env python3
"""Design file of an ECO's patched copy, with paths from the project's root.

The copy holds every source of the design and its testbench, with the ECO's
patch applied. Files that the patch changed are named in the copy, and all
others in the project, so that unchanged modules keep their own paths.
"""
import argparse
import filecmp
import json
import pathlib
import sys


def place(path, copy):
    """The file's path from the root: the copy's where the patch changed it."""
    if not (copy / path).is_file():
        raise SystemExit(f"FAIL {copy / path}: missing from the copy")
    if pathlib.Path(path).exists() and filecmp.cmp(path, copy / path, shallow=False):
        return path
    return str(copy / path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads((args.copy / "design.json").read_text())
    changed = []
    for key in ("files",):
        design[key] = [place(path, args.copy) for path in design[key]]
        changed += [path for path in design[key] if path.startswith(str(args.copy))]
    bench = design["bench"]
    bench["files"] = [place(path, args.copy) for path in bench["files"]]
    changed += [path for path in bench["files"] if path.startswith(str(args.copy))]
    bench["data"] = [str(args.copy / path) for path in bench.get("data", [])]
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {args.out}: {len(changed)} files from the copy: {' '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
