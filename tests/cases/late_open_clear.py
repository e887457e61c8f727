#!/usr/bin/env python3
# Bad input for the drain runs' kept_open: a copy of the revision's RTL whose
# KEPT peak and full bit clear one edge after the migration opens, so that the
# first status copy of the new migration can show the last one's values

import sys
from pathlib import Path

from rtl_copy import write_changed_copy

SOURCE = "sdh_kept_store.sv"
DECLARATION = "  logic [6:0] peak_held;\n"
LATE_REGISTER = ("  logic [6:0] peak_held;\n"
                 "  logic       open_before;\n"
                 "\n"
                 "  always_ff @(posedge clk)\n"
                 "    open_before <= ~rst & inbound_open;\n")
CLEAR = "      if (inbound_opening) begin\n"
LATE_CLEAR = "      if (inbound_open & ~open_before) begin\n"


def delay(text, source):
    for line in (DECLARATION, CLEAR):
        if text.count(line) != 1:
            sys.exit(f"late_open_clear: {line.strip()!r} is found {text.count(line)} times in {source}, 1 expected")
    return text.replace(DECLARATION, LATE_REGISTER).replace(CLEAR, LATE_CLEAR)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: late_open_clear.py FILE_LIST OUT_DIR")
    target = write_changed_copy("late_open_clear", sys.argv[1], sys.argv[2], SOURCE, delay)
    print(f"late_open_clear: KEPT peak and full bit cleared one edge after the opening in {target}")
    print(f"late_open_clear: wrote {Path(sys.argv[2]) / 'files.f'}")


if __name__ == "__main__":
    main()
