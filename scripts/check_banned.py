#!/usr/bin/env python3
# Banned cells in a netlist

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--banned", required=True, help="banned_cells.txt of the updated kit")
parser.add_argument("--netlist", required=True)
args = parser.parse_args()

# read the banned list
banned = {}
with open(args.banned) as handle:
    for line in handle:
        fields = line.split(maxsplit=1)
        if fields:
            banned[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
if not banned:
    sys.exit(f"check_banned: FAIL, {args.banned} lists no cells")
print(f"check_banned: {len(banned)} banned cells, reading {args.netlist}")

# count the instances of each kit cell
instance = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S+\s*\(")
cells = 0
found = {}
with open(args.netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if match:
            cells += 1
            name = match.group(1)
            if name in banned:
                found[name] = found.get(name, 0) + 1
if cells == 0:
    sys.exit(f"check_banned: FAIL, no kit cell found in {args.netlist}")

for name in sorted(found):
    print(f"  {name:32s} {found[name]:6d}  {banned[name]}")
total = sum(found.values())
if total:
    print(f"check_banned: FAIL, {total} banned instances among {cells} kit cells")
    sys.exit(1)
print(f"check_banned: PASS, no banned instance among {cells} kit cells")
