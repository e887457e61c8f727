#!/usr/bin/env python3
# Scan chain with one scan input unhooked, in a DEF

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unhook_scan_input.py LAYOUT_DEF BAD_DEF")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # find the flops by their scan flop master
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    flops = set(re.findall(r"^\s*-\s+(\S+)\s+SDFH\w+", components, re.M))
    if not flops:
        sys.exit(f"unhook_scan_input: no scan flop in {source}")

    # drop the first SI connection of a scan flop from the nets
    nets_start = text.index("\nNETS")
    pattern = re.compile(r"\(\s+(\S+)\s+SI\s+\)")
    for match in pattern.finditer(text, nets_start):
        if match.group(1) in flops:
            text = text[:match.start()] + text[match.end():]
            target.write_text(text)
            print(f"unhook_scan_input: SI of {match.group(1)} unhooked in {target}")
            return
    sys.exit(f"unhook_scan_input: no scan input found in the nets of {source}")


if __name__ == "__main__":
    main()
