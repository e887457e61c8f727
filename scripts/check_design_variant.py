#!/usr/bin/env python3
# Derivative design description against the block's

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the block's design description")
parser.add_argument("--variant", required=True, help="a derivative's design description")
args = parser.parse_args()


def without_defines(design):
    design = dict(design)
    design.pop("defines", None)
    if isinstance(design.get("bench"), dict):
        design["bench"] = {key: value for key, value in design["bench"].items() if key != "defines"}
    return design


# read both descriptions
try:
    with open(args.base) as handle:
        base = json.load(handle)
    with open(args.variant) as handle:
        variant = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"check_design_variant: FAIL, {error}")
print(f"check_design_variant: {args.variant} against {args.base}")

# The derivative may add defines for RTL and bench, and nothing else.
defines = variant.get("defines") or {}
bench_defines = (variant.get("bench") or {}).get("defines") or {}
if not defines or defines != bench_defines:
    sys.exit(f"check_design_variant: FAIL, RTL defines {defines} and bench defines {bench_defines} differ or are empty")
base, variant = without_defines(base), without_defines(variant)
differing = sorted(key for key in set(base) | set(variant) if base.get(key) != variant.get(key))
for key in differing:
    if key == "bench":
        keys = sorted(k for k in set(base[key]) | set(variant[key]) if base[key].get(k) != variant[key].get(k))
        print(f"  bench differs in {', '.join(keys)}")
    else:
        print(f"  {key} differs")
if differing:
    sys.exit(f"check_design_variant: FAIL, {len(differing)} keys differ beyond the defines")
print(f"check_design_variant: PASS, the same design and bench, with defines {defines}")
