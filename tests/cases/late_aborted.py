#!/usr/bin/env python3
# Bad input for the reset latency check: a copy of the RTL whose ERROR.migration_aborted passes one
# more hclk register, so that it is set one edge after the latency that the interface gives

import sys
from pathlib import Path

SOURCE = "sdh_ahb_regs.sv"
LINE = "  assign error_next  = (error & ~error_clear) | {aborted, dropped};\n"
LATE = ("  logic aborted_late;\n"
        "  always_ff @(posedge hclk) aborted_late <= aborted;\n"
        "  assign error_next  = (error & ~error_clear) | {aborted_late, dropped};\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: late_aborted.py FILE_LIST OUT_DIR")
    file_list, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)

    files = [line.split("#")[0].strip() for line in file_list.read_text().splitlines()]
    files = [name for name in files if name]
    matches = [name for name in files if Path(name).name == SOURCE]
    if len(matches) != 1:
        sys.exit(f"late_aborted: {SOURCE} is listed {len(matches)} times in {file_list}")
    text = Path(matches[0]).read_text()
    if text.count(LINE) != 1:
        sys.exit(f"late_aborted: the ERROR update is found {text.count(LINE)} times in {matches[0]}, 1 expected")
    target = out_dir / SOURCE
    target.write_text(text.replace(LINE, LATE))
    print(f"late_aborted: migration_aborted one hclk register later in {target}")

    listed = [str(target) if name == matches[0] else name for name in files]
    (out_dir / "files.f").write_text("\n".join(listed) + "\n")
    print(f"late_aborted: wrote {out_dir / 'files.f'}")


if __name__ == "__main__":
    main()
