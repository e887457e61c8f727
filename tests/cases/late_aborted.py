#!/usr/bin/env python3
# Bad input for the reset latency check: a copy of the RTL whose ERROR.migration_aborted passes one
# more hclk register, so that it is set one edge after the latency that the interface gives

import sys
from pathlib import Path

from rtl_copy import write_changed_copy

SOURCE = "sdh_ahb_regs.sv"
LINE = "  assign error_next  = (error & ~error_clear) | {aborted, dropped};\n"
LATE = ("  logic aborted_late;\n"
        "  always_ff @(posedge hclk) aborted_late <= aborted;\n"
        "  assign error_next  = (error & ~error_clear) | {aborted_late, dropped};\n")


def delay(text, source):
    if text.count(LINE) != 1:
        sys.exit(f"late_aborted: the ERROR update is found {text.count(LINE)} times in {source}, 1 expected")
    return text.replace(LINE, LATE)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: late_aborted.py FILE_LIST OUT_DIR")
    target = write_changed_copy("late_aborted", sys.argv[1], sys.argv[2], SOURCE, delay)
    print(f"late_aborted: migration_aborted one hclk register later in {target}")
    print(f"late_aborted: wrote {Path(sys.argv[2]) / 'files.f'}")


if __name__ == "__main__":
    main()
