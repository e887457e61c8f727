#!/usr/bin/env python3
# Bad input for the sign-off bench's HRDATA reset check: a copy of the RTL
# whose ahb_rdata register resets to 1 in place of 0

import sys
from pathlib import Path

from rtl_copy import write_changed_copy

SOURCE = "sdh_ahb_regs.sv"
LINE = "      ahb_rdata <= 32'd0;\n"
ONE = "      ahb_rdata <= 32'd1;\n"


def reset_to_one(text, source):
    if text.count(LINE) != 1:
        sys.exit(f"rdata_reset_one: the HRDATA reset is found {text.count(LINE)} times in {source}, 1 expected")
    return text.replace(LINE, ONE)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rdata_reset_one.py FILE_LIST OUT_DIR")
    target = write_changed_copy("rdata_reset_one", sys.argv[1], sys.argv[2], SOURCE, reset_to_one)
    print(f"rdata_reset_one: ahb_rdata resets to 1 in {target}")
    print(f"rdata_reset_one: wrote {Path(sys.argv[2]) / 'files.f'}")


if __name__ == "__main__":
    main()
