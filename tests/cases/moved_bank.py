#!/usr/bin/env python3
# Moved bank case

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: moved_bank.py DEF BAD_DEF")
    source, target = sys.argv[1], sys.argv[2]
    row = re.compile(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO (\d+) BY 1 STEP (\d+) 0 ;")
    bank = re.compile(r"^(\s*- (\S+) fakeram_256x128 \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \) \w+ ;)")
    units = None
    site = None
    moved = None

    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            # take the units and the site width from the rows
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if site is None:
                match = row.match(line)
                if match and int(match.group(1)) > 1:
                    site = int(match.group(2))

            # move the first bank east by one site
            if moved is None and site is not None:
                match = bank.match(line)
                if match:
                    x = int(match.group(3))
                    moved = (match.group(2).replace("\\", ""), x, x + site)
                    line = f"{match.group(1)}{x + site}{match.group(4)}{line[match.end():]}"
            writer.write(line)

    if units is None or site is None:
        sys.exit(f"moved_bank: no units or rows in {source}")
    if moved is None:
        sys.exit(f"moved_bank: no placed fakeram_256x128 in {source}")
    name, before, after = moved
    print(f"moved_bank: {name} from x {before / units:.3f} to {after / units:.3f} um, "
          f"one site of {site / units:.3f} um, in {target}")


if __name__ == "__main__":
    main()
