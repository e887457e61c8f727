#!/usr/bin/env python3
# Moved pin span case

import re
import sys

TITLE = ".. list-table:: Pin spans along the edges"


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit("usage: moved_span.py NOTES BAD_NOTES COLUMN [PINS [UM]]")
    source, target, column = sys.argv[1:4]
    pins = sys.argv[4] if len(sys.argv) > 4 else "``lk_*``"
    step = float(sys.argv[5]) if len(sys.argv) > 5 else 0.01
    with open(source) as handle:
        lines = handle.read().split("\n")

    # find the table
    starts = [number for number, line in enumerate(lines) if line.strip() == TITLE]
    if len(starts) != 1:
        sys.exit(f"{len(starts)} pin span tables in {source}")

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
    names = [re.sub(r"\s*\(um\)$", "", text.replace("``", "")) for number, text in rows[0]]
    if column not in names:
        sys.exit(f"no column {column} in the pin span table of {source}")
    row = [cells for cells in rows[1:] if cells[0][1] == pins]
    if len(row) != 1:
        sys.exit(f"{len(row)} rows for {pins} in the pin span table of {source}")

    # move the first pin of that group along its edge
    number, text = row[0][names.index(column)]
    first = re.match(r"-?[0-9]+\.[0-9]+", text)
    if not first:
        sys.exit(f"cannot read the span '{text}' of {pins}")
    moved = f"{float(first.group(0)) + step:.3f}" + text[first.end():]
    lines[number] = lines[number].replace(text, moved)
    print(f"moved_span: {pins} in column {column} given as {moved} in {target}, was {text}")

    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
