#!/usr/bin/env python3
"""Write or compare the order of a block's signal pins along each edge.

The order is read from the PINS section of a DEF: on the west and east edges
from south to north, on the south and north edges from west to east. A pin
belongs to the edge that its centre is nearest to. With --write the order is
written to a list; with --expect the DEF's order is compared with the list,
edge by edge, and the first place where they part is printed. Every pin of
the DEF must be placed, and the list and the DEF must hold the same pins.
"""
import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")


def read_pins(path):
    """Return the die box and a list of (name, x, y) for every signal pin."""
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise SystemExit(f"FAIL {path}: no DIEAREA")
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL {path}: no PINS section")
    declared = int(re.match(r"\nPINS (\d+) ;", text[start:]).group(1))
    entries = re.split(r"\n    - ", text[start:end])[1:]
    if len(entries) != declared:
        raise SystemExit(f"FAIL {path}: {len(entries)} pins read, {declared} declared")
    pins = []
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise SystemExit(f"FAIL {path}: pin {name} is not placed")
        pins.append((name.replace("\\", ""), int(place.group(2)), int(place.group(3))))
    if not pins:
        raise SystemExit(f"FAIL {path}: no signal pins")
    return tuple(int(value) for value in die.groups()), pins


def edge_order(path):
    (x0, y0, x1, y1), pins = read_pins(path)
    order = {edge: [] for edge in EDGES}
    for name, x, y in pins:
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(EDGES, key=lambda side: distance[side])
        along = y if edge in ("west", "east") else x
        order[edge].append((along, name))
    for edge in EDGES:
        positions = sorted(order[edge])
        for (first, a), (second, b) in zip(positions, positions[1:]):
            if first == second:
                raise SystemExit(f"FAIL {path}: {a} and {b} share one place on the {edge} edge")
        order[edge] = [name for _, name in positions]
    return order


def read_list(path):
    order = {edge: [] for edge in EDGES}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in EDGES:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line}")
        order[fields[0]].append(fields[1])
    if not any(order.values()):
        raise SystemExit(f"FAIL {path}: no pins listed")
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="LIST")
    group.add_argument("--expect", metavar="LIST")
    args = parser.parse_args()

    order = edge_order(args.def_file)
    if args.write:
        with open(args.write, "w") as out:
            out.write(f"# written by scripts/pin_order.py --write from {args.def_file}\n")
            out.write("# signal pins along each edge: west and east from south to north,\n")
            out.write("# south and north from west to east\n")
            for edge in EDGES:
                for name in order[edge]:
                    out.write(f"{edge} {name}\n")
        print(f"wrote {args.write}: " + ", ".join(f"{edge} {len(order[edge])}" for edge in EDGES))
        return 0

    expected = read_list(args.expect)
    failed = False
    for edge in EDGES:
        have, want = order[edge], expected[edge]
        if have == want:
            print(f"same order on the {edge} edge: {len(have)} pins")
            continue
        failed = True
        missing = sorted(set(want) - set(have))
        extra = sorted(set(have) - set(want))
        if missing or extra:
            print(f"MISS {edge} edge: {len(missing)} pins missing ({' '.join(missing[:5])}), "
                  f"{len(extra)} not listed ({' '.join(extra[:5])})")
            continue
        index = next(i for i, (a, b) in enumerate(zip(have, want)) if a != b)
        parted = sum(1 for a, b in zip(have, want) if a != b)
        print(f"MISS {edge} edge: {parted} of {len(have)} places differ, the first at place {index}: "
              f"{' '.join(have[max(0, index - 1):index + 3])} where the list has "
              f"{' '.join(want[max(0, index - 1):index + 3])}")
    print("FAIL pin order" if failed else "PASS pin order")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
