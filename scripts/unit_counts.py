#!/usr/bin/env python3
# Cells by unit from a synthesis report with the unit borders kept

import re
import sys

# the specification's units and the modules that make them up
UNITS = [
    ("Fence table", ["sdh_fence"]),
    ("Lookup pipeline and replay queue", ["sdh_lookup"]),
    ("Eight bank slices", ["sdh_bank"]),
    ("Crossbar", ["sdh_xbar"]),
    ("Migration in and out, with the sideband array", ["sdh_migrate_in", "sdh_migrate_out"]),
    ("Control, registers and crossings", ["sdh_control", "sdh_cdc", "sdh_ahb_regs", "chitose_sdh"]),
]
MACROS = ("fakeram_256x128", "fakeregfile_64x64")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_counts.py UNITS.rpt")
    with open(sys.argv[1]) as report:
        text = report.read()

    # count each module's standard cells, their area and the SLVT ones
    modules = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = block.split(" ===")[0].strip().lstrip("\\")
        if name == "design hierarchy":
            continue
        cells = 0
        area = 0.0
        slvt = 0
        for match in re.finditer(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)\s*$", block, re.M):
            count, cell_area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            if cell == "cells" or cell in MACROS:
                continue
            cells += count
            area += cell_area
            if cell.endswith("_SL"):
                slvt += count
        modules[name] = (cells, area, slvt)
    if not modules:
        sys.exit(f"unit_counts: FAIL, no module found in {sys.argv[1]}")

    # sum the modules of each unit; the banks come in variants by parameters
    used = set()
    total = [0, 0.0, 0]
    print(f"{'Unit':48s} {'Cells':>7s} {'Area um2':>10s} {'SLVT':>6s}")
    for unit, prefixes in UNITS:
        names = [name for name in modules if any(name == p or name.startswith(p + "__") for p in prefixes)]
        if not names:
            sys.exit(f"unit_counts: FAIL, no module of {unit} in {sys.argv[1]}")
        used.update(names)
        cells = sum(modules[name][0] for name in names)
        area = sum(modules[name][1] for name in names)
        slvt = sum(modules[name][2] for name in names)
        total = [total[0] + cells, total[1] + area, total[2] + slvt]
        print(f"{unit:48s} {cells:7d} {area:10.1f} {100.0 * slvt / cells:5.1f}%")
    left = sorted(set(modules) - used)
    if left:
        sys.exit(f"unit_counts: FAIL, modules in no unit: {' '.join(left)}")
    print(f"{'Total, macros aside':48s} {total[0]:7d} {total[1]:10.1f} {100.0 * total[2] / total[0]:5.1f}%")


if __name__ == "__main__":
    main()
