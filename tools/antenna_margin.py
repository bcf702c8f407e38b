#!/usr/bin/env python3
"""Hold every routed net below a share of its antenna limit.

The router's check_antennas -verbose writes, for each net, each gate pin and
each layer, the partial and cumulative area ratios, each followed by the
ratio that the rules require. A required ratio of 0 means that no rule
applies. A net's share is its ratio over the required one, at its worst pin
and layer. The check fails on any net whose share is above 1 - MARGIN/100,
and on a report that it cannot read whole: a line of another shape, a
required ratio with no ratio before it, or no net at all. Lines that start
with '# ' are comments, as in the excerpt that is the check's planted fault.

With --summary the check prints the same lines and exits 0 whatever it
finds, so that a repair loop can count the nets that it still has to mend.
"""
import argparse
import re
import sys

def fail(text):
    print(f"FAIL antenna margin: {text}")
    sys.exit(1)


NET = re.compile(r"^Net: (\S+)$")
PIN = re.compile(r"^  Pin: +(\S+)( \(\S+\))?$")
LAYER = re.compile(r"^    Layer: (\S+)$")
RATIO = re.compile(r"^      (Partial|Cumulative) area ratio: +([0-9.]+)$")
REQUIRED = re.compile(r"^      Required ratio: +([0-9.]+) \(([A-Za-z ]+)\) ?$")


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    net = pin = layer = None
    ratio = None
    nets = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("# "):
            continue
        match = NET.match(line)
        if match:
            net, pin, layer, ratio = match.group(1), None, None, None
            nets.setdefault(net, (0.0, None))
            continue
        match = PIN.match(line)
        if match and net:
            pin, layer, ratio = match.group(1), None, None
            continue
        match = LAYER.match(line)
        if match and pin:
            layer, ratio = match.group(1), None
            continue
        match = RATIO.match(line)
        if match and layer:
            ratio = float(match.group(2))
            continue
        match = REQUIRED.match(line)
        if match and ratio is not None:
            required = float(match.group(1))
            if required > 0:
                share = ratio / required
                if share > nets[net][0]:
                    nets[net] = (share, f"{pin} {layer} {match.group(2).lower()} {ratio:.2f} of {required:.2f}")
            ratio = None
            continue
        fail(f"unparsed line {number} of {path}: {line!r}")
    if not nets:
        fail(f"no net in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, required=True, help="percent kept below each limit")
    parser.add_argument("--summary", action="store_true", help="print the figures and exit 0")
    parser.add_argument("report")
    args = parser.parse_args()
    if not 0 <= args.margin < 100:
        fail("the margin must lie from 0 to under 100")
    bound = 1 - args.margin / 100
    nets = read(args.report)
    ranked = sorted(nets.items(), key=lambda item: item[1][0], reverse=True)
    over = [(name, share, where) for name, (share, where) in ranked if share > bound + 1e-9]
    worst_name, (worst_share, worst_where) = ranked[0]
    print(f"antenna: {len(nets)} nets, worst {100 * worst_share:.1f}% of its limit: {worst_name} {worst_where}")
    for name, share, where in over[:20]:
        print(f"  above {100 * bound:.0f}%: {100 * share:.1f}% {name} {where}")
    print(f"antenna: nets above {100 * bound:.0f}% of their limit: {len(over)}")
    if args.summary:
        return 0
    if over:
        print(f"FAIL antenna margin: {len(over)} nets above {100 * bound:.0f}% of their limit")
        return 1
    print(f"PASS antenna margin: every net at or below {100 * bound:.0f}% of its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
