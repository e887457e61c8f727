#!/usr/bin/env python3
# Bad input for the drain runs: a copy of the revision's RTL whose KEPT peak
# is the peak register alone, one edge behind a new record of the count

import sys
from pathlib import Path

from rtl_copy import write_changed_copy

SOURCE = "sdh_kept_store.sv"
LINE = "  assign peak = (held > peak_held) ? held : peak_held;\n"
LAGGING = "  assign peak = peak_held;\n"


def lag(text, source):
    if text.count(LINE) != 1:
        sys.exit(f"lagging_peak: the peak output is found {text.count(LINE)} times in {source}, 1 expected")
    return text.replace(LINE, LAGGING)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lagging_peak.py FILE_LIST OUT_DIR")
    target = write_changed_copy("lagging_peak", sys.argv[1], sys.argv[2], SOURCE, lag)
    print(f"lagging_peak: KEPT peak from the peak register alone in {target}")
    print(f"lagging_peak: wrote {Path(sys.argv[2]) / 'files.f'}")


if __name__ == "__main__":
    main()
