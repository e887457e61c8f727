#!/usr/bin/env python3
# Bad input for the revision's reset latency check: a copy of the RTL whose STATUS.cmd_pending reads low
# once hclk sees the clk reset, as in the released block, so that a cancelled command is shown as done
# at the third hclk edge, before its cmd_dropped

import sys
from pathlib import Path

from rtl_copy import write_changed_copy

SOURCE = "sdh_ahb_regs.sv"
LINE = "  assign status_word  = {4'd0, error_next, clk_reset, pending_next, 2'd0, status};\n"
EARLY = "  assign status_word  = {4'd0, error_next, clk_reset, pending_next & ~clk_reset, 2'd0, status};\n"


def mask(text, source):
    if text.count(LINE) != 1:
        sys.exit(f"early_pending: the STATUS word is found {text.count(LINE)} times in {source}, 1 expected")
    return text.replace(LINE, EARLY)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: early_pending.py FILE_LIST OUT_DIR")
    target = write_changed_copy("early_pending", sys.argv[1], sys.argv[2], SOURCE, mask)
    print(f"early_pending: cmd_pending masked by clk_reset in {target}")
    print(f"early_pending: wrote {Path(sys.argv[2]) / 'files.f'}")


if __name__ == "__main__":
    main()
