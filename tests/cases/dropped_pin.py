#!/usr/bin/env python3
# Dropped pin case

import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: dropped_pin.py LEF BAD_LEF [PIN]")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # remove one signal pin, the first one unless named
    pattern = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.S | re.M)
    for match in pattern.finditer(text):
        if "USE SIGNAL ;" in match.group(0) and (len(sys.argv) == 3 or match.group(1) == sys.argv[3]):
            break
    else:
        sys.exit(f"no such signal pin in {source}")
    print(f"dropped_pin: {match.group(1)} left out of {target}")
    text = text[:match.start()] + text[match.end():]

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
