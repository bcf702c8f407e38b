#!/usr/bin/env python3
import argparse
import sys

from layout_data import LayoutError, core_box, is_block, is_filler, placed_box, read_def, read_lef

TARGET_PCT = 52.0
TOLERANCE_PCT = 2.0
CHANNEL_LIMIT_UM = 20.0
PARTITION = "pae_quad"
PARTITION_COUNT = 4


def partition_utilization(layout, macros, sites):
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, place) in layout["components"].items():
        if master not in macros:
            raise LayoutError(f"{name}: {master} is in no LEF file")
        if place is None:
            raise LayoutError(f"{name} is not placed")
        width, height = macros[master]["size"]
        if is_filler(macros[master]):
            continue
        if is_block(macros[master]):
            macro_area += width * height
        else:
            cells += 1
            cell_area += width * height
    x0, y0, x1, y1 = core_box(layout, sites)
    core_area = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"partition {layout['design']}: {cells} cells of {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, "
          f"core {x1 - x0:.2f} x {y1 - y0:.2f} um = {core_area:.0f} um2")
    print(f"utilization {utilization:.2f}% (target {TARGET_PCT:.0f} +/- {TOLERANCE_PCT:.0f})")
    if abs(utilization - TARGET_PCT) > TOLERANCE_PCT:
        return [f"utilization {utilization:.2f}%"]
    return []


def channels(layout, macros):
    boxes = []
    for name, (master, place) in layout["components"].items():
        if master != PARTITION:
            continue
        if place is None:
            raise LayoutError(f"{name} is not placed")
        boxes.append((name, placed_box(place, macros[master]["size"])))
    if len(boxes) != PARTITION_COUNT:
        raise LayoutError(f"{len(boxes)} instances of {PARTITION} in {layout['design']}, {PARTITION_COUNT} expected")
    misses = []
    boxes.sort(key=lambda entry: entry[1][1])
    for (lower, below), (upper, above) in zip(boxes, boxes[1:]):
        overlap = min(below[2], above[2]) - max(below[0], above[0])
        width = above[1] - below[3]
        print(f"channel {lower} to {upper}: {width:.2f} um, facing over {max(overlap, 0.0):.2f} um "
              f"(limit {CHANNEL_LIMIT_UM:.0f})")
        if overlap <= 0:
            misses.append(f"{lower} and {upper} do not face each other")
        if width < 0:
            misses.append(f"{lower} and {upper} overlap by {-width:.2f} um")
        elif width > CHANNEL_LIMIT_UM:
            misses.append(f"channel {lower} to {upper} {width:.2f} um")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        misses = partition_utilization(read_def(args.partition_def), macros, sites)
        misses += channels(read_def(args.top_def), macros)
    except (OSError, LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL utilization: {error}")
        return 1
    for miss in misses:
        print(f"MISS {miss}")
    print(f"FAIL utilization: {len(misses)} missed" if misses else "PASS utilization")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
