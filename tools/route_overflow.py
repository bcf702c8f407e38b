#!/usr/bin/env python3
"""Refuse a global route whose last pass leaves a gcell edge over capacity.

The router's global route stage routes once and then again, incrementally,
after each repair. Detailed routing starts from the last of these passes, so
that pass must end with no gcell edge above its adjusted capacity. The router
reports such edges in a GRT-9010 line after the pass's command; a pass with
none prints no such line. The log must hold at least one pass and every
GRT-9010 line must parse.
"""
import re
import sys

PASS_COMMAND = re.compile(r"^global_route(\s|$)")
OVERFLOW = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: route_overflow.py LOG")
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL global route overflow: {error}")
    passes = []
    for line in lines:
        if PASS_COMMAND.match(line):
            if "-start_incremental" in line:
                continue
            passes.append([line, None])
        elif "GRT-9010" in line:
            match = OVERFLOW.search(line)
            if not match:
                raise SystemExit(f"FAIL global route overflow: unparsed line: {line}")
            if not passes:
                raise SystemExit("FAIL global route overflow: a report before any pass")
            passes[-1][1] = (int(match.group(1)), int(match.group(2)))
    if not passes:
        raise SystemExit(f"FAIL global route overflow: no global route pass in {path}")
    for number, (_, overflow) in enumerate(passes, 1):
        figure = "none" if overflow is None else f"{overflow[1]} tracks on {overflow[0]} edges"
        print(f"global route pass {number} of {len(passes)}: over the adjusted capacity: {figure}")
    last = passes[-1][1]
    if last is not None:
        print(f"FAIL global route overflow: the last pass leaves {last[1]} tracks on {last[0]} edges")
        return 1
    print("PASS global route overflow: the last pass leaves no edge over the adjusted capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
