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


def rewrite(copy, source, out):
    design = json.loads((copy / source).read_text())
    changed = []
    design["files"] = [place(path, copy) for path in design["files"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [place(path, copy) for path in bench["files"]]
        bench["data"] = [str(copy / path) for path in bench.get("data", [])]
        changed += bench["files"]
    changed = [path for path in design["files"] + changed if path.startswith(str(copy))]
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {out}: {len(changed)} files from the copy: {' '.join(changed)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, type=pathlib.Path)
    parser.add_argument("designs", nargs="+", help="SOURCE=OUT: a design file of the copy and the file to write")
    args = parser.parse_args()

    for pair in args.designs:
        source, _, out = pair.partition("=")
        if not out:
            raise SystemExit(f"FAIL {pair}: not SOURCE=OUT")
        rewrite(args.copy, source, pathlib.Path(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
