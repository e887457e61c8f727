#!/usr/bin/env python3
# Changed synchronizer tau case

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from rst_table import TableError, list_table

TITLE = "Synchronizer failure rates at SS"


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: changed_tau.py SPEC BAD_SPEC [FLAVOUR [PS]]")
    source, target = sys.argv[1:3]
    flavour = sys.argv[3] if len(sys.argv) > 3 else "RVT"
    step = float(sys.argv[4]) if len(sys.argv) > 4 else 1.5
    try:
        lines, rows = list_table(source, TITLE)
    except TableError as error:
        sys.exit(str(error))
    names = [text for number, text in rows[0]]
    if "tau (ps)" not in names:
        sys.exit(f"no column tau (ps) in the synchronizer table of {source}")
    chosen = [cells for cells in rows[1:] if f" {flavour} " in f" {cells[0][1]} "]
    if not chosen:
        sys.exit(f"no rows for {flavour} in the synchronizer table of {source}")

    # change tau in every row of that flavour
    for cells in chosen:
        number, text = cells[names.index("tau (ps)")]
        changed = f"{float(text) + step:.1f}"
        lines[number] = lines[number].replace(text, changed)
        print(f"changed_tau: {flavour} tau given as {changed} ps in {target}, was {text} ps")

    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
