#!/usr/bin/env python3
# Changed synchronizer tau case

import sys

TITLE = ".. list-table:: Synchronizer failure rates at SS"


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: changed_tau.py SPEC BAD_SPEC [FLAVOUR [PS]]")
    source, target = sys.argv[1:3]
    flavour = sys.argv[3] if len(sys.argv) > 3 else "RVT"
    step = float(sys.argv[4]) if len(sys.argv) > 4 else 1.5
    with open(source) as handle:
        lines = handle.read().split("\n")

    # find the table
    starts = [number for number, line in enumerate(lines) if line.strip() == TITLE]
    if len(starts) != 1:
        sys.exit(f"{len(starts)} synchronizer tables in {source}")

    # number the cells of each row, the header first
    rows = []
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        if line and not line[0].isspace():
            break
        words = line.strip()
        if words.startswith("* - "):
            rows.append([(number, words[4:])])
        elif words.startswith("- ") and rows:
            rows[-1].append((number, words[2:]))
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
