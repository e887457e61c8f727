#!/usr/bin/env python3
# Pin, reset arc and scan arc agreement of the hand-off views

import argparse
import gzip
import re
import sys


class ViewError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")


def lef_pins(path, top):
    signal, supply = {}, {}
    in_macro = False
    pin = None
    fields = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == top
        elif not in_macro:
            continue
        elif words[0] == "PIN" and pin is None:
            pin, fields = words[1], {}
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            fields[words[0]] = words[1].lower()
        elif pin is not None and words[:2] == ["END", pin]:
            if "DIRECTION" not in fields:
                raise ViewError(f"{path}:{number}: pin {pin} has no DIRECTION")
            use = fields.get("USE", "signal")
            target = supply if use in ("power", "ground") else signal
            target[pin] = fields["DIRECTION"]
            pin = None
        elif words[:2] == ["END", top]:
            in_macro = False
    if pin is not None:
        raise ViewError(f"{path}: pin {pin} is not closed")
    if not signal:
        raise ViewError(f"{path}: no signal pins in MACRO {top}")
    return signal, supply


def verilog_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declaration = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)",
                                   statement, re.S)
        if not declaration:
            raise ViewError(f"{path}: cannot read the declaration '{statement.strip()}'")
        direction, high, low, names = declaration.groups()
        for name in (part.strip() for part in names.split(",")):
            declared.add(name)
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(low) >= int(high) else -1
            for index in range(int(high), int(low) + step, step):
                ports[f"{name}[{index}]"] = direction
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise ViewError(f"{path}: ports without a direction: {undeclared[:5]}")
    return ports


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        word = match.group(0)
        position = match.end()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append(word.strip('"'))
    return tokens


def liberty_group(tokens, start, path):
    """Return (group, next index) for the statements from start up to the closing brace."""
    group = {"attributes": {}, "groups": []}
    index = start
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return group, index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index + 2)
            group["attributes"][name] = " ".join(tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            arguments = [word for word in tokens[index + 2:end] if word != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = liberty_group(tokens, index + 1, path)
                child.update(kind=name, arguments=arguments)
                group["groups"].append(child)
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            raise ViewError(f"{path}: unexpected '{name}' after {' '.join(tokens[max(0, index - 4):index])}")
    if start:
        raise ViewError(f"{path}: a group is not closed")
    return group, index


def liberty_pins(path, top):
    tokens = liberty_tokens(path)
    root, _ = liberty_group(tokens, 0, path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {group["arguments"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    signal, supply, arcs = {}, {}, {}
    for group in cells[0]["groups"]:
        name = group["arguments"][0] if group["arguments"] else ""
        if group["kind"] == "pg_pin":
            supply[name] = group["attributes"].get("pg_type", "")
        elif group["kind"] == "pin":
            if "direction" not in group["attributes"]:
                raise ViewError(f"{path}: pin {name} has no direction")
            signal[name] = group["attributes"]["direction"]
            arcs[name] = timing_arcs(group)
        elif group["kind"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type", ""))
            direction = group["attributes"].get("direction")
            if bus_type is None or direction is None:
                raise ViewError(f"{path}: bus {name} lacks a known bus_type or a direction")
            high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = 1 if low >= high else -1
            for index in range(high, low + step, step):
                signal[f"{name}[{index}]"] = direction
            for member in group["groups"]:
                if member["kind"] == "pin" and member["arguments"]:
                    arcs[member["arguments"][0]] = timing_arcs(member)
    return signal, supply, arcs


def timing_arcs(pin):
    """Return {(related pin, timing type)} of a pin group; an arc without a type is combinational."""
    return {(arc["attributes"].get("related_pin", ""), arc["attributes"].get("timing_type", "combinational"))
            for arc in pin["groups"] if arc["kind"] == "timing"}


RESET_TABLE = "Reset arcs in the Liberty views"
SCAN_TABLE = "Scan arcs in the shift Liberty views"
SCAN_PIN = re.compile(r"scan_en|scan_(?:in|out)\[\d+\]")


def expand_pins(name):
    """Return the pins that a name of the notes stands for, such as scan_in[6:0]."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if low >= high else -1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


def noted_arcs(path, title):
    """Return {pin: {(related pin, timing type)}} from a table of arcs in the integration notes."""
    lines = read_text(path).splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == f".. list-table:: {title}"]
    if len(starts) != 1:
        raise ViewError(f"{path}: {len(starts)} tables titled '{title}'")

    # gather the rows of the table
    rows = []
    for line in lines[starts[0] + 1:]:
        if line and not line[0].isspace():
            break
        words = line.strip()
        if words.startswith("* - "):
            rows.append([words[4:]])
        elif words.startswith("- ") and rows:
            rows[-1].append(words[2:])
        elif words and rows and not words.startswith(":"):
            rows[-1][-1] += " " + words
    if len(rows) < 2:
        raise ViewError(f"{path}: the table '{title}' has no rows")
    header = rows[0]
    if "Pin" not in header or "Arcs in the Liberty views" not in header:
        raise ViewError(f"{path}: the table '{title}' lacks the column Pin or Arcs in the Liberty views")
    pin_column, arc_column = header.index("Pin"), header.index("Arcs in the Liberty views")

    # read each row as its pin and arcs
    expected = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise ViewError(f"{path}: the row '{' | '.join(row)}' of '{title}' has {len(row)} cells")
        pin = re.fullmatch(r"``(\S+)``", row[pin_column].strip())
        text = row[arc_column].strip()
        arcs = re.fullmatch(r"(.*)\b(?:to|from) ``(\w+)``", text)
        if not pin or not (text == "none" or arcs):
            raise ViewError(f"{path}: cannot read the row '{' | '.join(row)}' of '{title}'")
        types = re.findall(r"``(\w+)``", arcs.group(1)) if arcs else []
        if arcs and not types:
            raise ViewError(f"{path}: no timing type in '{text}'")
        for name in expand_pins(pin.group(1)):
            expected.setdefault(name, set()).update((arcs.group(2), kind) for kind in types)
    return expected


def compare_arcs(label, what, expected, arcs, listed=True):
    passed = True
    for pin in sorted(expected):
        if pin not in arcs:
            print(f"FAIL {label}: no pin {pin}")
            passed = False
            continue
        for title, found in (("has arcs that the notes do not list", arcs[pin] - expected[pin]),
                             ("lacks arcs that the notes list", expected[pin] - arcs[pin])):
            if found:
                shown = ", ".join(f"{related} {kind}" for related, kind in sorted(found))
                print(f"FAIL {label}: {pin} {title}: {shown}")
                passed = False
    if passed and listed:
        shown = "; ".join(f"{pin} {', '.join(f'{related} {kind}' for related, kind in sorted(expected[pin])) or 'none'}"
                          for pin in sorted(expected))
        print(f"PASS {label}: {what} as in the notes ({shown})")
    elif passed:
        count = sum(len(found) for found in expected.values())
        print(f"PASS {label}: {what} as in the notes ({count} arcs on {len(expected)} pins)")
    return passed


def scan_arcs_absent(label, scan_pins, arcs):
    passed = True
    for pin in scan_pins:
        if pin not in arcs:
            print(f"FAIL {label}: no pin {pin}")
            passed = False
        elif arcs[pin]:
            shown = ", ".join(f"{related} {kind}" for related, kind in sorted(arcs[pin]))
            print(f"FAIL {label}: {pin} has arcs in functional mode: {shown}")
            passed = False
    if passed:
        print(f"PASS {label}: no arcs on the {len(scan_pins)} scan pins")
    return passed


def compare(label, view, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if not (missing or extra or turned):
        print(f"PASS {label}: {len(reference)} pins, same names and directions")
        return True
    for title, names in ((f"not in the {view}", missing), ("not in the LEF", extra), ("with another direction", turned)):
        if names:
            shown = ", ".join(f"{name} ({reference.get(name) or other.get(name)})" for name in names[:10])
            more = f" and {len(names) - 10} more" if len(names) > 10 else ""
            print(f"FAIL {label}: {len(names)} {title}: {shown}{more}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Check that the abstract, the netlist and the timing models "
                                                 "of a block have the same pins, that the timing models have "
                                                 "the reset arcs that the integration notes list, that the shift "
                                                 "models have the scan arcs that they list and that the "
                                                 "functional models have none.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="functional timing models")
    parser.add_argument("--shift-liberty", nargs="+", required=True, help="shift timing models")
    parser.add_argument("--notes", required=True, help="integration notes with the tables of reset and scan arcs")
    args = parser.parse_args()

    # read every view
    try:
        print(f"-- reading {args.lef}")
        lef_signal, lef_supply = lef_pins(args.lef, args.top)
        print(f"-- reading {args.verilog}")
        netlist = verilog_ports(args.verilog, args.top)
        models, shift_models = {}, {}
        for paths, target in ((args.liberty, models), (args.shift_liberty, shift_models)):
            for path in paths:
                print(f"-- reading {path}")
                target[path] = liberty_pins(path, args.top)
        print(f"-- reading {args.notes}")
        reset_arcs = noted_arcs(args.notes, RESET_TABLE)
        scan_arcs = noted_arcs(args.notes, SCAN_TABLE)
    except (ViewError, ValueError, KeyError) as error:
        print(f"FAIL views: {error}")
        return 1

    # compare each view with the abstract
    passed = compare(f"netlist {args.verilog} against LEF", "netlist", lef_signal, netlist)
    every_model = {**models, **shift_models}
    for path, (signal, supply, arcs) in every_model.items():
        passed &= compare(f"Liberty {path} against LEF", "Liberty", lef_signal, signal)
        if sorted(supply) != sorted(lef_supply):
            print(f"FAIL Liberty {path}: supply pins {sorted(supply)}, LEF has {sorted(lef_supply)}")
            passed = False

    # compare the reset arcs with the notes, in both modes
    for path, (signal, supply, arcs) in every_model.items():
        passed &= compare_arcs(f"Liberty {path}", "reset arcs", reset_arcs, arcs)

    # The scan table must name every scan pin of the abstract, so that a pin
    # left out of the notes cannot pass unchecked.
    scan_pins = sorted(name for name in lef_signal if SCAN_PIN.fullmatch(name))
    unlisted = [name for name in scan_pins if name not in scan_arcs]
    if not scan_pins:
        print(f"FAIL views: no scan pins in {args.lef}")
        passed = False
    if unlisted:
        print(f"FAIL notes {args.notes}: scan pins missing from '{SCAN_TABLE}': {', '.join(unlisted)}")
        passed = False

    # no scan arcs in functional mode, the listed ones in shift mode
    for path, (signal, supply, arcs) in models.items():
        passed &= scan_arcs_absent(f"Liberty {path}", scan_pins, arcs)
    for path, (signal, supply, arcs) in shift_models.items():
        passed &= compare_arcs(f"Liberty {path}", "scan arcs", scan_arcs, arcs, listed=False)
    print(f"check_views: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
