#!/usr/bin/env python3
# Reset arc case

import re
import sys


def pin_body(text, pin, source):
    start = text.find(f'\n    pin("{pin}") {{\n')
    end = text.find("\n    }\n", start)
    if start < 0 or end < 0:
        sys.exit(f"no pin {pin} in {source}")
    return start, end


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_arc.py LIBERTY BAD_LIBERTY")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # take the hclk setup arc of hresetn
    start, end = pin_body(text, "hresetn", source)
    arcs = re.findall(r"\n      timing\(\) \{\n.*?\n      \}(?=\n)", text[start:end + 1], re.S)
    setup = [arc for arc in arcs if 'related_pin : "hclk";' in arc and "timing_type : setup_rising;" in arc]
    if len(setup) != 1:
        sys.exit(f"hresetn has {len(setup)} hclk setup arcs in {source}")

    # give rst_n a copy of it on clk
    arc = setup[0].replace('related_pin : "hclk";', 'related_pin : "clk";')
    start, end = pin_body(text, "rst_n", source)
    text = text[:end] + arc + text[end:]
    print(f"reset_arc: rst_n given a clk setup_rising arc in {target}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
