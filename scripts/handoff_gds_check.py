#!/usr/bin/env python3
import argparse
import sys

import klayout.db

TOLERANCE_UM = 0.001


def lef_macros(path):
    macros = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"origin": (0.0, 0.0), "foreign": None, "size": None}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "ORIGIN":
                macros[name]["origin"] = (float(words[1]), float(words[2]))
            elif name and words[0] == "FOREIGN":
                macros[name]["foreign"] = words[1]
    if not macros:
        raise ValueError(f"{path}: no MACRO")
    for macro, entry in macros.items():
        if entry["size"] is None:
            raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    return macros


def expected_box(entry):
    (x, y), (width, height) = entry["origin"], entry["size"]
    return (0.0 - x, 0.0 - y, width - x, height - y)


def cell_box(cell):
    box = cell.dbbox()
    return (box.left, box.bottom, box.right, box.top)


def box_text(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*box)


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract of the GDS's top cell")
    parser.add_argument("--merged", nargs="*", default=[],
                        help="abstracts of blocks whose layout the GDS must hold")
    args = parser.parse_args()

    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = list(layout.top_cells())
    macros = lef_macros(args.lef)
    faults = []

    if len(tops) != 1:
        faults.append(f"{len(tops)} top cells ({', '.join(cell.name for cell in tops)}), 1 expected")
    if len(macros) != 1:
        faults.append(f"{len(macros)} macros in {args.lef}, 1 expected")
    if not faults:
        top = tops[0]
        name, entry = next(iter(macros.items()))
        box = cell_box(top)
        print(f"gds {args.gds}: top cell {top.name}, box {box_text(box)} um")
        print(f"lef {args.lef}: macro {name}, box {box_text(expected_box(entry))} um")
        if top.name != name:
            faults.append(f"top cell {top.name} against macro {name}")
        if entry["foreign"] not in (None, top.name):
            faults.append(f"FOREIGN {entry['foreign']} against top cell {top.name}")
        if not same_box(box, expected_box(entry)):
            faults.append(f"box {box_text(box)} against SIZE and ORIGIN {box_text(expected_box(entry))}")

    # each merged block must be there with its full layout, not as an empty cell
    for path in args.merged:
        for name, entry in lef_macros(path).items():
            cell = layout.cell(name)
            if cell is None:
                faults.append(f"no cell {name} of {path}")
                continue
            box = cell_box(cell)
            print(f"gds {args.gds}: cell {name}, box {box_text(box)} um")
            if cell.is_empty() or not same_box(box, expected_box(entry)):
                faults.append(f"cell {name} box {box_text(box)} against {box_text(expected_box(entry))}")

    for fault in faults:
        print(f"MISS {fault}")
    if faults:
        print(f"FAIL gds {args.gds}")
        return 1
    print(f"PASS gds {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
