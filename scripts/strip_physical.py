"""Netlist copy without the cells that carry no logic (fillers and taps)"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    pattern = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
    kept = 0
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if pattern.match(line):
                dropped += 1
                continue
            writer.write(line)
            kept += 1
    print(f"strip_physical: {target} without {dropped} filler and tap cells")


if __name__ == "__main__":
    main()
