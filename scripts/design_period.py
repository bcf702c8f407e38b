#!/usr/bin/env python3
"""A design file with another period and target for its clock."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('design')
parser.add_argument('period_ns', type=float)
parser.add_argument('out')
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)
clocks = design.get('clocks', [])
if len(clocks) != 1:
    raise SystemExit(f'{args.design}: {len(clocks)} clocks, one expected')
clocks[0]['period_ns'] = args.period_ns
clocks[0]['target_ns'] = args.period_ns
with open(args.out, 'w') as out:
    json.dump(design, out, indent=2)
    out.write('\n')
