#!/usr/bin/env python3
"""Kit update: an updated copy of the installed ASAP7 platform."""

import argparse
import gzip
import os
import re
import sys

# the update's two changes
CAP_SCALE = {1: 1.08, 2: 1.08, 3: 1.08, 4: 1.08, 5: 1.05, 6: 1.05, 7: 1.05}
LAYER_SCALE = {f"M{level}": scale for level, scale in CAP_SCALE.items()}

# A four-input AOI or OAI is named for its groups (AOI22, OAI211) or, for
# the compound cells, by its stages (A2O1A1I, O2A1O1I). Either way the
# Liberty pin count decides.
AOI_NAME = re.compile(r"^(?:(?:AOI|OAI)\d+|[AO]\d[AO]\d[AO]\d(?:[AO]\d)?I)x")
SEQUENTIAL_GROUPS = ("ff", "latch", "clock_gating_integrated_cell", "statetable")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as handle:
        handle.write(text)


def cell_blocks(text):
    """Yield (name, start, end) of each cell group, end after its brace."""
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        index = match.end() - 1
        while True:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield match.group(1), match.start(), index + 1


def banned_reason(name, body, slvt_library):
    if slvt_library and name.endswith("_ASAP7_75t_SL"):
        if any(re.search(rf"\b{group}\s*\(", body) for group in SEQUENTIAL_GROUPS):
            return "SLVT sequential cell"
    if AOI_NAME.match(name):
        inputs = len(re.findall(r"direction\s*:\s*input\s*;", body))
        if inputs == 4:
            return "four-input AOI or OAI"
    return None


def update_liberty(source, target, banned):
    text = read_text(source)
    slvt_library = "_SLVT_" in os.path.basename(source)
    edits = []
    for name, start, end in cell_blocks(text):
        reason = banned_reason(name, text[start:end], slvt_library)
        if reason:
            banned[name] = reason
            brace = text.index("{", start) + 1
            edits.append(brace)
    if not edits:
        return 0
    pieces = []
    last = 0
    for brace in edits:
        pieces.append(text[last:brace])
        pieces.append("\n    dont_use : true ;")
        last = brace
    pieces.append(text[last:])
    write_text(target, "".join(pieces))
    return len(edits)


def update_rc_script(source, target):
    changed = 0
    lines = []
    for line in read_text(source).splitlines():
        match = re.match(r"^(set_layer_rc -layer (M\d) .*-capacitance )(\S+)(.*)$", line)
        if match and match.group(2) in LAYER_SCALE:
            value = float(match.group(3)) * LAYER_SCALE[match.group(2)]
            line = f"{match.group(1)}{value:.6E}{match.group(4)}"
            changed += 1
        # The average wire values follow the layers that carry them: signals
        # mostly on M2 to M4, the clock tree on M5.
        match = re.match(r"^(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)$", line)
        if match:
            scale = CAP_SCALE[4] if match.group(2) == "signal" else CAP_SCALE[5]
            line = f"{match.group(1)}{float(match.group(3)) * scale:.6E}{match.group(4)}"
            changed += 1
        lines.append(line)
    write_text(target, "\n".join(lines) + "\n")
    return changed


def update_rcx_rules(source, target):
    """Scale the coupling and fringe columns of each capacitance table."""
    scale = None
    changed = 0
    lines = []
    for line in read_text(source).splitlines():
        header = re.match(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b", line)
        if header:
            level = int(header.group(1))
            scale = None if header.group(2) == "RESOVER" else CAP_SCALE.get(level)
        fields = line.split()
        if scale and len(fields) == 4 and not line.startswith(("DIST", "WIDTH", "Metal")):
            try:
                values = [float(field) for field in fields]
            except ValueError:
                sys.exit(f"kit_update: FAIL, unparsed line in {source}: {line}")
            values[1] *= scale
            values[2] *= scale
            line = " ".join([fields[0], f"{values[1]:g}", f"{values[2]:g}", fields[3]])
            changed += 1
        lines.append(line)
    write_text(target, "\n".join(lines) + "\n")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="folder of the updated platform")
    args = parser.parse_args()
    source_root = os.path.abspath(args.platform)
    target_root = os.path.abspath(args.out)

    # link every file of the installed platform
    print(f"kit_update: linking {source_root} into {target_root}")
    for folder, _, files in os.walk(source_root):
        relative = os.path.relpath(folder, source_root)
        os.makedirs(os.path.join(target_root, relative), exist_ok=True)
        for name in files:
            target = os.path.join(target_root, relative, name)
            if os.path.lexists(target):
                os.remove(target)
            os.symlink(os.path.join(folder, name), target)

    # mark the banned cells in every Liberty file
    banned = {}
    library_dir = os.path.join(source_root, "lib", "NLDM")
    marked_files = 0
    for name in sorted(os.listdir(library_dir)):
        if not re.search(r"\.lib(\.gz)?$", name):
            continue
        target = os.path.join(target_root, "lib", "NLDM", name)
        os.remove(target)
        if update_liberty(os.path.join(library_dir, name), target, banned):
            marked_files += 1
        else:
            os.symlink(os.path.join(library_dir, name), target)
    if not banned:
        sys.exit("kit_update: FAIL, no banned cell found in the Liberty files")
    print(f"kit_update: {len(banned)} cells marked dont_use in {marked_files} Liberty files")
    with open(os.path.join(target_root, "banned_cells.txt"), "w") as handle:
        for name in sorted(banned):
            handle.write(f"{name} {banned[name]}\n")

    # raise the wire capacitance in the estimates and the extraction rules
    for name, update in (("setRC.tcl", update_rc_script), ("rcx_patterns.rules", update_rcx_rules)):
        target = os.path.join(target_root, name)
        os.remove(target)
        changed = update(os.path.join(source_root, name), target)
        if not changed:
            sys.exit(f"kit_update: FAIL, no capacitance changed in {name}")
        print(f"kit_update: {name}, {changed} capacitance values raised")
    print(f"kit_update: PASS, updated platform in {target_root}")


if __name__ == "__main__":
    main()
