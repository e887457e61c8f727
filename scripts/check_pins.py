#!/usr/bin/env python3
# Outline, ports and pins against a reference layout

import argparse
import re
import sys


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    outline = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not outline or not pins:
        raise ValueError(f"{path} has no DIEAREA or PINS section")
    entries = []
    for entry in pins.group(1).split(";"):
        entry = " ".join(entry.split())
        if entry.startswith("- "):
            entries.append(entry)
    return " ".join(outline.group(1).split()), entries


def main():
    parser = argparse.ArgumentParser(description="compare a layout's outline and pins with a reference")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    args = parser.parse_args()
    try:
        reference_outline, reference_pins = read_layout(args.reference)
        outline, pins = read_layout(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL check-pins: {error}")
        return 1
    faults = []
    if outline != reference_outline:
        faults.append(f"outline {outline} differs from {reference_outline}")
    names = [pin.split()[1] for pin in pins]
    reference_names = [pin.split()[1] for pin in reference_pins]
    if names != reference_names:
        faults.append(f"pin order or names differ ({len(names)} pins against {len(reference_names)})")
    for pin, reference in zip(pins, reference_pins):
        if pin != reference:
            faults.append(f"pin {pin.split()[1]} differs: '{pin[:120]}' against '{reference[:120]}'")
    for fault in faults[:10]:
        print(f"FAIL check-pins: {fault}")
    if faults:
        print(f"FAIL check-pins: {args.layout}, {len(faults)} differences from {args.reference}")
        return 1
    print(f"PASS check-pins: {args.layout} has the outline and the {len(pins)} pins of {args.reference}, in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
