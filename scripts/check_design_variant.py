#!/usr/bin/env python3
# Derivative or speed grade design description against the block's
#
# A derivative (--kind defines) may add defines for RTL and bench, and
# nothing else. A speed grade (--kind clock) may change the first clock's
# period and target and the flow's constraint files, and nothing else: the
# same RTL, bench runs and files.

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the block's design description")
parser.add_argument("--variant", required=True, help="a derivative's or speed grade's design description")
parser.add_argument("--kind", choices=["defines", "clock"], default="defines",
                    help="what the variant may change: defines (a derivative) or the first clock (a speed grade)")
args = parser.parse_args()


def without_defines(design):
    design = dict(design)
    design.pop("defines", None)
    if isinstance(design.get("bench"), dict):
        design["bench"] = {key: value for key, value in design["bench"].items() if key != "defines"}
    return design


def without_clock(design):
    design = dict(design)
    clocks = [dict(clock) for clock in design.get("clocks") or []]
    if clocks:
        clocks[0].pop("period_ns", None)
        clocks[0].pop("target_ns", None)
    design["clocks"] = clocks
    if isinstance(design.get("flow"), dict):
        design["flow"] = {key: value for key, value in design["flow"].items() if key != "sdc"}
    return design


# read both descriptions
try:
    with open(args.base) as handle:
        base = json.load(handle)
    with open(args.variant) as handle:
        variant = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"check_design_variant: FAIL, {error}")
print(f"check_design_variant: {args.variant} against {args.base}, as a {args.kind} variant")

if args.kind == "defines":
    defines = variant.get("defines") or {}
    bench_defines = (variant.get("bench") or {}).get("defines") or {}
    if not defines or defines != bench_defines:
        sys.exit(f"check_design_variant: FAIL, RTL defines {defines} and bench defines {bench_defines} "
                 "differ or are empty")
    base, variant = without_defines(base), without_defines(variant)
    allowed = f"with defines {defines}"
else:
    try:
        clock = variant["clocks"][0]
        base_clock = base["clocks"][0]
        period, target = float(clock["period_ns"]), float(clock["target_ns"])
    except (KeyError, IndexError, TypeError, ValueError) as error:
        sys.exit(f"check_design_variant: FAIL, the first clock cannot be read ({error})")
    if clock.get("port") != base_clock.get("port") or period != target or period == float(base_clock["period_ns"]):
        sys.exit(f"check_design_variant: FAIL, the first clock {clock} is not the block's {base_clock.get('port')} "
                 "at a new period equal to its target")
    base, variant = without_clock(base), without_clock(variant)
    allowed = f"with {clock['port']} at {period} ns"

differing = sorted(key for key in set(base) | set(variant) if base.get(key) != variant.get(key))
for key in differing:
    if key == "bench" and isinstance(base.get(key), dict) and isinstance(variant.get(key), dict):
        keys = sorted(k for k in set(base[key]) | set(variant[key]) if base[key].get(k) != variant[key].get(k))
        print(f"  bench differs in {', '.join(keys)}")
    else:
        print(f"  {key} differs")
if differing:
    sys.exit(f"check_design_variant: FAIL, {len(differing)} keys differ beyond what the variant may change")
print(f"check_design_variant: PASS, the same design and bench, {allowed}")
