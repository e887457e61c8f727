#!/usr/bin/env python3
# Shifted arc case

import re
import sys

from dropped_arc import pin_arcs


def main():
    if len(sys.argv) not in (3, 4, 5, 6):
        sys.exit("usage: shifted_arc.py LIBERTY BAD_LIBERTY [PIN [PS [TIMING_TYPE]]]")
    source, target = sys.argv[1], sys.argv[2]
    pin = sys.argv[3] if len(sys.argv) > 3 else "fn_throttle"
    step = float(sys.argv[4]) if len(sys.argv) > 4 else 20.0
    kind = sys.argv[5] if len(sys.argv) > 5 else "rising_edge"
    with open(source) as handle:
        text = handle.read()

    # take its late clock-to-output or input-to-output arc, the one without
    # an sdf_cond
    start, arcs = pin_arcs(text, pin, source)
    arcs = [arc for arc in arcs
            if f"timing_type : {kind};" in arc.group(0) and "sdf_cond" not in arc.group(0)]
    if len(arcs) != 1:
        sys.exit(f"{pin} has {len(arcs)} late {kind} arcs in {source}")

    # move every delay of that arc later, its transitions as they are
    def moved(table):
        values = re.sub(r"-?[0-9]+(?:\.[0-9]+)?", lambda number: f"{float(number.group(0)) + step:.2f}", table.group(2))
        return table.group(1) + values + table.group(3)

    arc = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\n values\()([^;]*)(\);)", moved, arcs[0].group(0))
    text = text[:start + arcs[0].start()] + arc + text[start + arcs[0].end():]
    print(f"shifted_arc: the late {kind} arc of {pin} moved by {step:g} ps in {target}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
