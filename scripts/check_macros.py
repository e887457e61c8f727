#!/usr/bin/env python3
# Macro placement against a reference layout

import argparse
import os
import re
import sys
from fractions import Fraction

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")


class LayoutError(Exception):
    pass


def macro_masters(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error}")
        with handle:
            name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = None
                elif words[0] == "CLASS" and name is not None and masters[name] is None:
                    masters[name] = words[1] if len(words) > 1 else ""
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_components(path):
    try:
        size = os.path.getsize(path)
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")

    # check the end first, so that a cut file fails before the long read
    with open(path, "rb") as tail:
        tail.seek(max(0, size - 4096))
        if b"END DESIGN" not in tail.read():
            raise LayoutError(f"{path} does not end with END DESIGN")

    units = None
    site_steps = []
    declared = None
    components = {}
    statement = []
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # read the units and rows
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[0] == "ROW" and "STEP" in words:
                    step = words.index("STEP")
                    count = words[words.index("DO") + 1] if "DO" in words else "1"
                    if count != "1" and len(words) > step + 1:
                        site_steps.append(int(words[step + 1]))
                elif words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        raise LayoutError(f"{path}:{number}: bad COMPONENTS line")
                    declared = int(words[1])
                continue

            # collect the components, one statement to each semicolon
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise LayoutError(f"{path}:{number}: cannot read the component statement")
            text = " ".join(statement)
            match = PLACEMENT.search(text)
            if match:
                place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
            else:
                place = None
            components[statement[1]] = (statement[2], place)
            statement = []
        else:
            raise LayoutError(f"{path} has no complete COMPONENTS section")

    if units is None:
        raise LayoutError(f"{path} has no UNITS DISTANCE MICRONS line")
    if statement:
        raise LayoutError(f"{path}: the last component statement is not closed")
    if len(components) != declared:
        raise LayoutError(f"{path} declares {declared} components and holds {len(components)}")
    site = max(set(site_steps), key=site_steps.count) if site_steps else None
    return units, site, components


def shown(name):
    return name.replace("\\", "")


def micron(value, units):
    return f"{float(Fraction(value, units)):.3f}"


def where(place, units):
    status, x, y, orient = place
    return f"({micron(x, units)}, {micron(y, units)}) {orient}"


def compare(name, reference, layout):
    master, place = reference["components"][name]
    units = reference["units"]
    if name not in layout["components"]:
        return False, f"{master} missing from {layout['path']}"
    layout_master, layout_place = layout["components"][name]
    if layout_master != master:
        return False, f"master {layout_master} in {layout['path']}, {master} in the reference"
    if place is None:
        return False, f"{master} is not placed in the reference"
    if layout_place is None:
        return False, f"{master} is not placed in {layout['path']}"

    # compare in microns, since the two files may differ in units
    layout_units = layout["units"]
    dx = Fraction(layout_place[1], layout_units) - Fraction(place[1], units)
    dy = Fraction(layout_place[2], layout_units) - Fraction(place[2], units)
    problems = []
    if dx or dy:
        moves = []
        for axis, delta in (("x", dx), ("y", dy)):
            if delta:
                text = f"{float(delta):+.3f} um in {axis}"
                site = reference["site"]
                if axis == "x" and site and (delta * units) % site == 0:
                    count = int(delta * units / site)
                    text += f" ({count:+d} site{'' if abs(count) == 1 else 's'})"
                moves.append(text)
        problems.append(f"moved by {' and '.join(moves)}, at {where(layout_place, layout_units)}")
    if layout_place[3] != place[3]:
        problems.append(f"turned from {place[3]} to {layout_place[3]}")
    if problems:
        return False, f"{master} {', '.join(problems)}, reference {where(place, units)}"
    return True, f"{master} at {where(place, units)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="signed-off DEF")
    parser.add_argument("--layout", required=True, help="DEF to compare with it")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every master in both DEFs")
    args = parser.parse_args()

    # find the macro masters
    try:
        masters = macro_masters(args.lef)
    except LayoutError as error:
        print(f"check_macros: FAIL, {error}")
        return 1
    blocks = {name for name, kind in masters.items() if kind == "BLOCK"}
    print(f"check_macros: {len(blocks)} macro masters among {len(masters)} in {len(args.lef)} LEF files")
    if not blocks:
        print("check_macros: FAIL, no LEF macro of CLASS BLOCK")
        return 1

    # read both layouts
    layouts = []
    for path in (args.reference, args.layout):
        print(f"check_macros: reading {path}")
        try:
            units, site, components = read_components(path)
        except LayoutError as error:
            print(f"check_macros: FAIL, {error}")
            return 1
        unknown = sorted({master for master, place in components.values() if master not in masters})
        if unknown:
            print(f"check_macros: FAIL, {len(unknown)} masters of {path} are in no LEF: {' '.join(unknown[:5])}")
            return 1
        macros = {name for name, (master, place) in components.items() if master in blocks}
        print(f"check_macros: {len(macros)} macros among {len(components)} components")
        layouts.append({"path": path, "units": units, "site": site, "components": components, "macros": macros})
    reference, layout = layouts
    if not reference["macros"]:
        print(f"check_macros: FAIL, no macro in {args.reference}, so there is nothing to compare")
        return 1

    # report each macro of either layout
    failed = 0
    for name in sorted(reference["macros"]):
        ok, detail = compare(name, reference, layout)
        print(f"{'PASS' if ok else 'FAIL'} {shown(name)}: {detail}")
        failed += not ok
    for name in sorted(layout["macros"] - reference["macros"]):
        master = layout["components"][name][0]
        if name in reference["components"]:
            print(f"FAIL {shown(name)}: master {master}, {reference['components'][name][0]} in the reference")
        else:
            print(f"FAIL {shown(name)}: {master} is not in the reference")
        failed += 1

    total = len(reference["macros"] | layout["macros"])
    if failed:
        print(f"check_macros: FAIL, {failed} of {total} macros differ from {args.reference}")
        return 1
    print(f"check_macros: PASS, {total} macros at the origin and orientation of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
