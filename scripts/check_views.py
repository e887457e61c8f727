#!/usr/bin/env python3
# Pin, pin span, reset arc, scan arc and arc timing agreement of the hand-off views

import argparse
import fnmatch
import gzip
import re
import sys

import rst_table


class ViewError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")


class LefView:
    def __init__(self):
        self.signal, self.supply, self.boxes = {}, {}, {}
        self.size = None


def lef_pins(path, top):
    view = LefView()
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
        elif words[0] == "SIZE" and pin is None:
            view.size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise ViewError(f"{path}:{number}: MACRO {top} has its ORIGIN at {words[1]} {words[2]}, not at 0 0")
        elif words[0] == "PIN" and pin is None:
            pin, fields = words[1], {}
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            fields[words[0]] = words[1].lower()
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            if words[1] == "MASK":
                numbers = numbers[1:]
            xs, ys = numbers[0::2], numbers[1::2]
            box = view.boxes.get(pin)
            if box:
                xs, ys = xs + [box[0], box[2]], ys + [box[1], box[3]]
            view.boxes[pin] = (min(xs), min(ys), max(xs), max(ys))
        elif pin is not None and words[:2] == ["END", pin]:
            if "DIRECTION" not in fields:
                raise ViewError(f"{path}:{number}: pin {pin} has no DIRECTION")
            use = fields.get("USE", "signal")
            target = view.supply if use in ("power", "ground") else view.signal
            target[pin] = fields["DIRECTION"]
            pin = None
        elif words[:2] == ["END", top]:
            in_macro = False
    if pin is not None:
        raise ViewError(f"{path}: pin {pin} is not closed")
    if not view.signal:
        raise ViewError(f"{path}: no signal pins in MACRO {top}")
    if view.size is None:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    return view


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
    group = {"attributes": {}, "complex": {}, "groups": []}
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
            else:
                group["complex"][name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ViewError(f"{path}: unexpected '{name}' after {' '.join(tokens[max(0, index - 4):index])}")
    if start:
        raise ViewError(f"{path}: a group is not closed")
    return group, index


class LibertyView:
    def __init__(self, name):
        self.name = name
        self.signal, self.supply, self.arcs = {}, {}, {}
        self.timings, self.capacitance, self.templates = {}, {}, {}


def liberty_pins(path, top):
    tokens = liberty_tokens(path)
    root, _ = liberty_group(tokens, 0, path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    view = LibertyView(library["arguments"][0] if library["arguments"] else "")
    view.templates = {group["arguments"][0]: group for group in library["groups"]
                      if group["kind"] == "lu_table_template" and group["arguments"]}
    types = {group["arguments"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")

    def add_timing(name, pin):
        view.arcs[name] = timing_arcs(pin)
        view.timings[name] = [arc for arc in pin["groups"] if arc["kind"] == "timing"]
        attributes = pin["attributes"]
        view.capacitance[name] = {edge: float(attributes.get(f"{edge}_capacitance", attributes.get("capacitance", 0)))
                                  for edge in ("rise", "fall")}

    for group in cells[0]["groups"]:
        name = group["arguments"][0] if group["arguments"] else ""
        if group["kind"] == "pg_pin":
            view.supply[name] = group["attributes"].get("pg_type", "")
        elif group["kind"] == "pin":
            if "direction" not in group["attributes"]:
                raise ViewError(f"{path}: pin {name} has no direction")
            view.signal[name] = group["attributes"]["direction"]
            add_timing(name, group)
        elif group["kind"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type", ""))
            direction = group["attributes"].get("direction")
            if bus_type is None or direction is None:
                raise ViewError(f"{path}: bus {name} lacks a known bus_type or a direction")
            high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = 1 if low >= high else -1
            for index in range(high, low + step, step):
                view.signal[f"{name}[{index}]"] = direction
            for member in group["groups"]:
                if member["kind"] == "pin" and member["arguments"]:
                    add_timing(member["arguments"][0], member)
    return view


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


def list_table(path, title, columns):
    """Return the header and rows of a titled list-table of the notes, each row a list of cells."""
    try:
        rows = [[text for number, text in row] for row in rst_table.list_table(path, title)[1]]
    except rst_table.TableError as error:
        raise ViewError(str(error))
    header = rows[0]
    missing = [column for column in columns if column not in header]
    if missing:
        raise ViewError(f"{path}: the table '{title}' lacks the column {' and '.join(missing)}")
    for row in rows[1:]:
        if len(row) != len(header):
            raise ViewError(f"{path}: the row '{' | '.join(row)}' of '{title}' has {len(row)} cells")
    return header, rows[1:]


def noted_arcs(path, title):
    """Return {pin: {(related pin, timing type)}} from a table of arcs in the integration notes."""
    header, rows = list_table(path, title, ["Pin", "Arcs in the Liberty views"])
    pin_column, arc_column = header.index("Pin"), header.index("Arcs in the Liberty views")

    # read each row as its pin and arcs
    expected = {}
    for row in rows:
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


SPAN_TABLE = "Pin spans along the edges"
SPAN_TOLERANCE = 0.001
EDGES = ("west", "east", "south", "north")


def column_name(text):
    return re.sub(r"\s*\(um\)$", "", text.replace("``", "").strip())


def noted_spans(path, column):
    """Return [(pins, patterns, edge, first, last)] of one column of the notes' pin span table."""
    header, rows = list_table(path, SPAN_TABLE, ["Pins", "Edge"])
    names = [column_name(cell) for cell in header]
    if column_name(column) not in names:
        raise ViewError(f"{path}: the table '{SPAN_TABLE}' has no column '{column}' (it has {', '.join(names[2:])})")
    pins_column, edge_column, span_column = header.index("Pins"), header.index("Edge"), names.index(column_name(column))
    spans = []
    for row in rows:
        patterns = re.findall(r"``([^`]+)``", row[pins_column])
        edge = row[edge_column].strip()
        span = re.fullmatch(r"(-?[0-9]+\.[0-9]+)(?: to (-?[0-9]+\.[0-9]+))?", row[span_column].strip())
        if not patterns or edge not in EDGES or not span:
            raise ViewError(f"{path}: cannot read the row '{' | '.join(row)}' of '{SPAN_TABLE}' in column '{column}'")
        first = float(span.group(1))
        spans.append((row[pins_column].strip(), patterns, edge, first, float(span.group(2) or first)))
    return spans


def compare_spans(label, column, spans, lef):
    """Hold the centre of the first and last pin of each group along its edge to the notes."""
    passed = True
    width, height = lef.size
    grouped = set()
    for pins, patterns, edge, first, last in spans:
        members = sorted(name for name in lef.signal if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        lacking = [pattern for pattern in patterns if not any(fnmatch.fnmatchcase(name, pattern) for name in members)]
        if lacking:
            print(f"FAIL {label}: no pins for {', '.join(lacking)} of the group {pins}")
            passed = False
            continue
        grouped.update(members)
        shapeless = [name for name in members if name not in lef.boxes]
        if shapeless:
            print(f"FAIL {label}: pins of {pins} without a shape: {', '.join(shapeless[:5])}")
            passed = False
            continue

        # each pin must touch its edge
        touching = {"west": lambda box: abs(box[0]) <= SPAN_TOLERANCE,
                    "east": lambda box: abs(box[2] - width) <= SPAN_TOLERANCE,
                    "south": lambda box: abs(box[1]) <= SPAN_TOLERANCE,
                    "north": lambda box: abs(box[3] - height) <= SPAN_TOLERANCE}[edge]
        astray = [name for name in members if not touching(lef.boxes[name])]
        if astray:
            print(f"FAIL {label}: {len(astray)} pins of {pins} are not on the {edge} edge: {', '.join(astray[:5])}")
            passed = False

        # centres along the edge, from the south-west corner
        along = 1 if edge in ("west", "east") else 0
        centres = [(lef.boxes[name][along] + lef.boxes[name][along + 2]) / 2 for name in members]
        low, high = min(centres), max(centres)
        if abs(low - first) > SPAN_TOLERANCE + 1e-9 or abs(high - last) > SPAN_TOLERANCE + 1e-9:
            print(f"FAIL {label}: {pins} spans {low:.3f} to {high:.3f} um on the {edge} edge, "
                  f"the notes' column '{column}' gives {first:.3f} to {last:.3f} um")
            passed = False
    ungrouped = sorted(set(lef.signal) - grouped)
    if ungrouped:
        print(f"FAIL {label}: {len(ungrouped)} pins in no group of '{SPAN_TABLE}': {', '.join(ungrouped[:10])}")
        passed = False
    if passed:
        print(f"PASS {label}: {len(spans)} groups of {len(grouped)} pins span as the notes' column '{column}' gives, "
              f"within {SPAN_TOLERANCE} um")
    return passed


# Arcs compared with the router's figures, and the figure that each stands
# for: setup and hold as they are, clock-to-output and input-to-output after
# the chip's cell derate. The clock pins' own arcs (period, pulse width, tree
# paths) have no router figure here.
ROUTER_FIGURES = {"setup_rising": ("setup", "constraint"), "hold_rising": ("hold", "constraint"),
                  "rising_edge": (None, "cell"), "combinational": (None, "cell")}
CLOCK_PIN_ARCS = {"minimum_period", "min_pulse_width", "max_clock_tree_path", "min_clock_tree_path"}
DERATE = re.compile(r"cell delay derate of ([0-9.]+) late and ([0-9.]+) early")

# The notes promise the chip agreement within 1 ps. Most of the spread comes
# from reading the views' tables linearly between their load points, and an
# output arc without its derate moves by 5% of itself, 5 ps or more.
ARC_TOLERANCE_PS = 1.0


def noted_derate(path):
    """Return the late and early cell derate that the notes ask the chip to give the block."""
    found = {match.groups() for match in DERATE.finditer(" ".join(read_text(path).split()))}
    if len(found) != 1:
        raise ViewError(f"{path}: {len(found)} cell derates for the chip ('cell delay derate of LATE late and EARLY "
                        f"early'), not one")
    late, early = (float(value) for value in found.pop())
    return late, early


def router_figures(path):
    """Return the corner, the mode and {(port, clock, figure): ({transition: value}, load)} of a table of router
    figures."""
    corner, mode, figures, header = None, None, {}, None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        cells = line.split("\t")
        if cells[0] == "corner" and len(cells) == 2:
            corner = cells[1]
        elif cells[0] == "mode" and len(cells) == 2:
            mode = cells[1]
        elif header is None:
            header = cells
            if header != ["port", "clock", "figure", "rise", "fall", "load"]:
                raise ViewError(f"{path}:{number}: unexpected columns {' '.join(cells)}")
        elif len(cells) != len(header):
            raise ViewError(f"{path}:{number}: {len(cells)} cells")
        else:
            port, clock, figure, rise, fall, load = cells
            values = {edge: float(value) for edge, value in (("rise", rise), ("fall", fall)) if value != "-"}
            figures[(port, clock, figure)] = (values, None if load == "-" else float(load))
    if corner is None or mode is None or not figures:
        raise ViewError(f"{path}: no corner, no mode or no figures")
    return corner, mode, figures


def table_value(table, templates, point, where):
    """Interpolate a Liberty table at {variable: value}, linearly and beyond its ends as a timer does."""
    name = table["arguments"][0] if table["arguments"] else ""
    values = [[float(number) for number in row.split(",")] for row in table["complex"].get("values", [])]
    if not values:
        raise ViewError(f"{where}: a {table['kind']} table without values")
    if name == "scalar":
        return values[0][0]
    template = templates.get(name)
    if template is None:
        raise ViewError(f"{where}: no table template {name}")
    axes = []
    for number in (1, 2, 3):
        variable = template["attributes"].get(f"variable_{number}")
        if variable is None:
            break
        index = table["complex"].get(f"index_{number}") or template["complex"].get(f"index_{number}")
        if variable not in point or not index:
            raise ViewError(f"{where}: no value for {variable} or no index_{number}")
        axes.append(([float(number) for number in index[0].split(",")], point[variable]))

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        low = max(0, min(len(index) - 2, sum(1 for mark in index if mark <= value) - 1))
        share = (value - index[low]) / (index[low + 1] - index[low])
        return [(low, 1 - share), (low + 1, share)]

    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return sum(weight * row[position] for position, weight in weights(*axes[0]))
    if len(axes) == 2:
        return sum(first_weight * second_weight * values[first][second]
                   for first, first_weight in weights(*axes[0]) for second, second_weight in weights(*axes[1]))
    raise ViewError(f"{where}: {len(axes)} table axes")


def compare_with_router(label, view, corner, figures, derate, tolerance):
    """Return (passed, count, worst, where) for every arc of a view against the router's figures of its mode."""
    late, early = derate
    faults, compared, skipped, worst, where = [], 0, 0, 0.0, ""
    seen = set()
    for pin in sorted(view.timings):
        for arc in view.timings[pin]:
            related = arc["attributes"].get("related_pin", "")
            kind = arc["attributes"].get("timing_type", "combinational")
            if kind in CLOCK_PIN_ARCS:
                skipped += 1
                continue
            if kind not in ROUTER_FIGURES:
                faults.append(f"{pin} has a {related} {kind} arc, for which the router gives no figure")
                continue
            figure, table_kind = ROUTER_FIGURES[kind]
            factor = 1.0
            if figure is None:
                early_arc = "sdf_cond" in arc["attributes"]
                figure, factor = ("min", early) if early_arc else ("max", late)
            key = (pin, related, figure)
            if key not in figures:
                faults.append(f"{pin} {related} {figure}: no router figure at {corner}")
                continue
            reference, load = figures[key]
            for edge in ("rise", "fall"):
                tables = [group for group in arc["groups"] if group["kind"] == f"{edge}_{table_kind}"
                          or group["kind"] == f"{table_kind}_{edge}"]
                if not tables:
                    continue
                seen.add((key, edge))
                if edge not in reference:
                    faults.append(f"{pin} {related} {figure} {edge}: no router figure at {corner}")
                    continue
                if table_kind == "cell" and load is None:
                    faults.append(f"{pin} {related} {figure}: no load in the router's figures")
                    continue
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                         "input_net_transition": 0.0,
                         "total_output_net_capacitance": (load or 0.0) + view.capacitance[pin][edge]}
                value = factor * table_value(tables[0], view.templates, point, f"{label} {pin} {related} {kind}")
                difference = value - reference[edge]
                compared += 1
                if abs(difference) > abs(worst):
                    worst, where = difference, f"{pin} {related} {figure} {edge}"
                if abs(difference) > tolerance:
                    faults.append(f"{pin} {related} {figure} {edge} is {value:.2f} ps"
                                  f"{f' derated by {factor}' if factor != 1.0 else ''}, the router has "
                                  f"{reference[edge]:.2f} ps ({difference:+.2f} ps)")

    # every figure of the router needs its arc
    for key in sorted(figures):
        for edge in sorted(set(figures[key][0]) - {edge for found, edge in seen if found == key}):
            faults.append(f"{key[0]} {key[1]} {key[2]} {edge}: the router has a figure at {corner} but the view "
                          f"has no arc for it")
    for fault in faults[:20]:
        print(f"FAIL {label}: {fault}")
    if len(faults) > 20:
        print(f"FAIL {label}: {len(faults) - 20} more differences")
    if compared == 0:
        print(f"FAIL {label}: no arc compared with the router")
    passed = not faults and compared > 0
    if passed:
        print(f"PASS {label}: {compared} arc tables within {tolerance} ps of the router at {corner}, clock-to-output "
              f"and input-to-output derated by {late} late and {early} early, worst {worst:+.2f} ps at {where} ({skipped} clock pin arcs "
              f"not compared)")
    return passed, compared, worst, where


def main():
    parser = argparse.ArgumentParser(description="Check that the abstract, the netlist and the timing models "
                                                 "of a block have the same pins, that the abstract's pins span "
                                                 "the edges as the integration notes give, that the timing models "
                                                 "have the reset arcs that the notes list, that the shift models "
                                                 "have the scan arcs that they list and that the functional models "
                                                 "have none, and that every arc of both modes, with the cell "
                                                 "derate that the notes ask of the chip, agrees with the router's "
                                                 "figures.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="functional timing models")
    parser.add_argument("--shift-liberty", nargs="+", required=True, help="shift timing models")
    parser.add_argument("--notes", required=True, help="integration notes with the tables of reset and scan arcs "
                                                       "and of pin spans")
    parser.add_argument("--arc-reference", nargs="+", required=True,
                        help="router figures of the functional arcs, one table a corner")
    parser.add_argument("--shift-arc-reference", nargs="+", required=True,
                        help="router figures of the shift arcs, one table a corner")
    parser.add_argument("--pin-span-column", required=True,
                        help="column of the notes' pin span table that belongs to this database")
    args = parser.parse_args()

    # read every view
    try:
        print(f"-- reading {args.lef}")
        lef = lef_pins(args.lef, args.top)
        print(f"-- reading {args.verilog}")
        netlist = verilog_ports(args.verilog, args.top)
        models, shift_models = {}, {}
        for paths, target in ((args.liberty, models), (args.shift_liberty, shift_models)):
            for path in paths:
                print(f"-- reading {path}")
                target[path] = liberty_pins(path, args.top)
        # each mode's tables, by corner; a table of the other mode fails
        references = {"func": {}, "shift": {}}
        for paths, mode in ((args.arc_reference, "func"), (args.shift_arc_reference, "shift")):
            for path in paths:
                print(f"-- reading {path}")
                corner, found, figures = router_figures(path)
                if found != mode:
                    raise ViewError(f"{path}: router figures of mode {found}, given as {mode}")
                if corner in references[mode]:
                    raise ViewError(f"{path}: a second table of {mode} router figures at {corner}")
                references[mode][corner] = (path, figures)
        print(f"-- reading {args.notes}")
        reset_arcs = noted_arcs(args.notes, RESET_TABLE)
        scan_arcs = noted_arcs(args.notes, SCAN_TABLE)
        spans = noted_spans(args.notes, args.pin_span_column)
        derate = noted_derate(args.notes)
    except (ViewError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL views: {error}")
        return 1

    # compare each view with the abstract
    passed = compare(f"netlist {args.verilog} against LEF", "netlist", lef.signal, netlist)
    every_model = {**models, **shift_models}
    for path, view in every_model.items():
        passed &= compare(f"Liberty {path} against LEF", "Liberty", lef.signal, view.signal)
        if sorted(view.supply) != sorted(lef.supply):
            print(f"FAIL Liberty {path}: supply pins {sorted(view.supply)}, LEF has {sorted(lef.supply)}")
            passed = False

    # pin spans against the notes
    passed &= compare_spans(f"LEF {args.lef} pin spans", args.pin_span_column, spans, lef)

    # compare the reset arcs with the notes, in both modes
    for path, view in every_model.items():
        passed &= compare_arcs(f"Liberty {path}", "reset arcs", reset_arcs, view.arcs)

    # The scan table must name every scan pin of the abstract, so that a pin
    # left out of the notes cannot pass unchecked.
    scan_pins = sorted(name for name in lef.signal if SCAN_PIN.fullmatch(name))
    unlisted = [name for name in scan_pins if name not in scan_arcs]
    if not scan_pins:
        print(f"FAIL views: no scan pins in {args.lef}")
        passed = False
    if unlisted:
        print(f"FAIL notes {args.notes}: scan pins missing from '{SCAN_TABLE}': {', '.join(unlisted)}")
        passed = False

    # no scan arcs in functional mode, the listed ones in shift mode
    for path, view in models.items():
        passed &= scan_arcs_absent(f"Liberty {path}", scan_pins, view.arcs)
    for path, view in shift_models.items():
        passed &= compare_arcs(f"Liberty {path}", "scan arcs", scan_arcs, view.arcs, listed=False)

    # Every view is held to the router's figures of its own mode and
    # corner, which the library name gives: TOP_CORNER in functional mode,
    # TOP_shift_CORNER in shift mode.
    for mode, views, prefix in (("func", models, f"{args.top}_"), ("shift", shift_models, f"{args.top}_shift_")):
        worst, where, compared = 0.0, "", 0
        matched = set()
        for path, view in views.items():
            corner = view.name[len(prefix):] if view.name.startswith(prefix) else ""
            if corner not in references[mode]:
                print(f"FAIL Liberty {path}: no {mode} router figures for its corner '{corner}' (library {view.name})")
                passed = False
                continue
            matched.add(corner)
            reference_path, figures = references[mode][corner]
            try:
                agreed, count, difference, place = compare_with_router(
                    f"Liberty {path} against {reference_path}", view, corner, figures, derate, ARC_TOLERANCE_PS)
            except (ViewError, ValueError, IndexError, ZeroDivisionError) as error:
                print(f"FAIL Liberty {path}: {error}")
                agreed, count, difference, place = False, 0, 0.0, ""
            passed &= agreed
            compared += count
            if abs(difference) > abs(worst):
                worst, where = difference, f"{corner} {place}"
        for corner in sorted(set(references[mode]) - matched):
            print(f"FAIL views: {mode} router figures at {corner} ({references[mode][corner][0]}) but no {mode} view "
                  f"of that corner")
            passed = False
        print(f"-- {mode} arcs against the router: {compared} tables, worst difference {worst:+.2f} ps at "
              f"{where or 'none'}, tolerance {ARC_TOLERANCE_PS} ps")
    print(f"check_views: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
