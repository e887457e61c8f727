#!/usr/bin/env python3
# Moved pin span case

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from rst_table import TableError, list_table

TITLE = "Pin spans along the edges"


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit("usage: moved_span.py NOTES BAD_NOTES COLUMN [PINS [UM]]")
    source, target, column = sys.argv[1:4]
    pins = sys.argv[4] if len(sys.argv) > 4 else "``lk_*``"
    step = float(sys.argv[5]) if len(sys.argv) > 5 else 0.01
    try:
        lines, rows = list_table(source, TITLE)
    except TableError as error:
        sys.exit(str(error))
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
