#!/usr/bin/env python3
# A changed copy of one RTL source for the bad cases: finds the source in a
# file list, writes the changed copy into a folder, and writes a file list
# that names the copy in place of the source.

import sys
from pathlib import Path


def write_changed_copy(tag, file_list, out_dir, source_name, change):
    """change(text, path) returns the changed text, or exits with the reason."""
    file_list, out_dir = Path(file_list), Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    files = [line.split("#")[0].strip() for line in file_list.read_text().splitlines()]
    files = [name for name in files if name]
    matches = [name for name in files if Path(name).name == source_name]
    if len(matches) != 1:
        sys.exit(f"{tag}: {source_name} is listed {len(matches)} times in {file_list}")
    source = Path(matches[0])

    target = out_dir / source_name
    target.write_text(change(source.read_text(), source))

    listed = [str(target) if name == matches[0] else name for name in files]
    (out_dir / "files.f").write_text("\n".join(listed) + "\n")
    return target
