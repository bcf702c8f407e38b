#!/usr/bin/env python3
import argparse
import re
import sys

from layout_data import LayoutError, is_block, is_filler, read_def, read_lef

LIMIT_PCT = 10.0

# The timing repair names each hold buffer that it inserts hold<N>. A delay
# cell added after placement under another name serves hold too, so it is
# counted with them.
HOLD_NAME = re.compile(r"(.*/)?hold\d+")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|dlygate|dlyb|inv)\w*")
DELAY_MASTER = re.compile(r"sg13g2_(dlygate|dlyb)\w*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="final_def", required=True, help="final layout")
    parser.add_argument("--before", required=True, help="layout before the clock tree and hold repair")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        macros, _ = read_lef(args.lef)
        final = read_def(args.final_def)["components"]
        before = read_def(args.before)["components"]
        cell_area = 0.0
        hold_area = 0.0
        holds = {}
        others = []
        for name, (master, _) in final.items():
            if master not in macros:
                raise LayoutError(f"{name}: {master} is in no LEF file")
            if is_filler(macros[master]) or is_block(macros[master]):
                continue
            width, height = macros[master]["size"]
            cell_area += width * height
            if HOLD_NAME.fullmatch(name):
                hold_area += width * height
                holds[master] = holds.get(master, 0) + 1
                if name in before:
                    raise LayoutError(f"{name} is in the layout before hold repair, so the name does not mark a hold buffer")
                if not BUFFER_MASTER.fullmatch(master):
                    raise LayoutError(f"{name} is a {master}, not a buffer or delay cell")
            elif DELAY_MASTER.fullmatch(master) and name not in before:
                hold_area += width * height
                others.append(f"{name} ({master})")
    except (OSError, LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL hold_buffers {args.level}: {error}")
        return 1

    share = 100.0 * hold_area / cell_area if cell_area else float("inf")
    count = sum(holds.values()) + len(others)
    print(f"{args.level}: {count} hold buffers of {hold_area:.1f} um2 in {cell_area:.0f} um2 of standard cells, "
          f"{share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    for master in sorted(holds):
        print(f"  {master} {holds[master]}")
    for name in others:
        print(f"  delay cell added after placement: {name}")
    if share >= LIMIT_PCT:
        print(f"FAIL hold_buffers {args.level}: {share:.2f}%")
        return 1
    print(f"PASS hold_buffers {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
