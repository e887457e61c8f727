#!/usr/bin/env python3
# Writes a variant of a design description: defines added to the RTL and the
# bench, or another clk period. For the revision's seed regression at depth
# 48 and at 833 ps, which reuse its patched sources.

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("out")
parser.add_argument("--define", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--period", type=float, help="clk period in ns")
args = parser.parse_args()

design = json.load(open(args.base))

for item in args.define:
    name, _, value = item.partition("=")
    if not name or not value:
        sys.exit(f"design-variant: bad define {item!r}, expected NAME=VALUE")
    design.setdefault("defines", {})[name] = value
    design["bench"].setdefault("defines", {})[name] = value

if args.period is not None:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"design-variant: {args.base} has {len(clocks)} clk entries")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"design-variant: wrote {args.out}")
