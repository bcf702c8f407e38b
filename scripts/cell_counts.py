#!/usr/bin/env python3
"""Cells per level and in the whole block, after synthesis and in the routed layouts."""
import argparse
import re
import sys


def synthesis_cells(log):
    with open(log) as stream:
        for line in stream:
            found = re.match(r"cells (\d+)$", line.strip())
            if found:
                return int(found.group(1))
    raise SystemExit(f"FAIL cell_counts: no cell count in {log}")


# Fill cells are left out. Memories and partitions are counted apart.
def layout_cells(def_path, blocks):
    counts = {"cells": 0, "fill": 0, "blocks": 0}
    inside = False
    declared = None
    seen = 0
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+) (\S+)", line)
            if not found:
                continue
            seen += 1
            master = found.group(2)
            if master.startswith("sg13g2_fill_") or "decap" in master:
                counts["fill"] += 1
            elif master in blocks or master.startswith("RM_IHPSG13_"):
                counts["blocks"] += 1
            else:
                counts["cells"] += 1
    if declared is None or seen != declared:
        raise SystemExit(f"FAIL cell_counts: {def_path} lists {seen} components, declares {declared}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-log", required=True)
    parser.add_argument("--top-log", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    args = parser.parse_args()

    synth_quad = synthesis_cells(args.partition_log)
    synth_top = synthesis_cells(args.top_log)
    routed_quad = layout_cells(args.partition_def, {"pae_quad"})
    routed_top = layout_cells(args.top_def, {"pae_quad"})
    if routed_top["blocks"] != args.partitions + 1:
        raise SystemExit(f"FAIL cell_counts: {routed_top['blocks']} macros in the top, {args.partitions + 1} expected")

    rows = [
        ("pae_quad, each", synth_quad, routed_quad["cells"]),
        ("chirripo_pae top", synth_top, routed_top["cells"]),
        ("block, all levels", args.partitions * synth_quad + synth_top,
         args.partitions * routed_quad["cells"] + routed_top["cells"]),
    ]
    print(f"{'level':<20} {'synthesis':>10} {'routed':>10}")
    for name, synthesized, routed in rows:
        print(f"{name:<20} {synthesized:>10,} {routed:>10,}")
    print(f"fill cells left out: partition {routed_quad['fill']:,}, top {routed_top['fill']:,}")


if __name__ == "__main__":
    sys.exit(main())
