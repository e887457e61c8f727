#!/usr/bin/env python3
# Dropped arc case

import re
import sys


def pin_arcs(text, pin, source):
    """Return where pin's group starts in text, and its timing() groups as matches from there."""
    start = text.find(f'\n    pin("{pin}") {{\n')
    end = text.find("\n    }\n", start)
    if start < 0 or end < 0:
        sys.exit(f"no pin {pin} in {source}")
    return start, list(re.finditer(r"\n      timing\(\) \{\n.*?\n      \}(?=\n)", text[start:end + 1], re.S))


def main():
    if len(sys.argv) not in (3, 6):
        sys.exit("usage: dropped_arc.py LIBERTY BAD_LIBERTY [PIN RELATED_PIN TIMING_TYPE]")
    source, target = sys.argv[1], sys.argv[2]
    pin, related, kind = sys.argv[3:6] if len(sys.argv) == 6 else ("scan_en", "clk", "setup_rising")
    with open(source) as handle:
        text = handle.read()

    # remove the one arc of that type to that pin
    start, arcs = pin_arcs(text, pin, source)
    arcs = [arc for arc in arcs
            if f'related_pin : "{related}";' in arc.group(0) and f"timing_type : {kind};" in arc.group(0)]
    if len(arcs) != 1:
        sys.exit(f"{pin} has {len(arcs)} {related} {kind} arcs in {source}")
    text = text[:start + arcs[0].start()] + text[start + arcs[0].end():]
    print(f"dropped_arc: {pin} lost its {related} {kind} arc in {target}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
