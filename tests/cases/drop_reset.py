#!/usr/bin/env python3
# Dropped reset case

import re
import sys
from pathlib import Path

from rtl_copy import write_changed_copy

SOURCE = "sdh_lookup.sv"
REGISTER = "lk_rsp_txid"


def drop(text, source):
    # remove the one reset assignment of the response ID
    pattern = re.compile(rf"^\s*{REGISTER}\s*<=\s*'0\s*;\s*\n", re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"drop_reset: {len(found)} reset assignments of {REGISTER} in {source}, 1 expected")
    return pattern.sub("", text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_reset.py FILE_LIST OUT_DIR")
    target = write_changed_copy("drop_reset", sys.argv[1], sys.argv[2], SOURCE, drop)
    print(f"drop_reset: {REGISTER} left without reset in {target}")
    print(f"drop_reset: wrote {Path(sys.argv[2]) / 'files.f'}")


if __name__ == "__main__":
    main()
