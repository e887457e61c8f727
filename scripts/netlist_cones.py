"""Flat gate netlists, their register cones and proofs of equal cones"""

import gzip
import os
import random
import re
import subprocess


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Master:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = {}        # pin -> function text, or None for a state output
        self.state = None        # {"vars": (q, qn), "next": text, "clear": text, "preset": text, "clock": pin}
        self.clock_gate = False
        self.directions = {}

    @property
    def sequential(self):
        return self.state is not None


def read_liberty(paths):
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            stack = []
            cell = None
            pin = None
            for raw in handle:
                line = raw.strip()
                group = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = masters.setdefault(argument, Master(argument))
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = argument
                    elif kind == "bus" and cell is not None and len(stack) == 3:
                        pin = argument
                    elif kind == "ff" and cell is not None:
                        names = [name.strip() for name in argument.split(",")]
                        cell.state = {"vars": tuple(names), "next": None, "clear": None, "preset": None,
                                      "clock": None}
                    elif kind == "statetable" and cell is not None:
                        cell.clock_gate = True
                    for _ in range(line.count("}")):
                        stack.pop()
                    continue
                closes = line.count("}")
                if closes:
                    for _ in range(closes):
                        if not stack:
                            break
                        kind = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                        elif kind in ("pin", "bus") and len(stack) == 2:
                            pin = None
                    continue
                attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if not attribute or cell is None:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                depth = len(stack)
                if key == "area" and depth == 2:
                    cell.area = float(value)
                elif key == "clock_gating_integrated_cell" and depth == 2:
                    cell.clock_gate = True
                elif depth == 3 and stack[-1] in ("pin", "bus") and pin is not None:
                    if key == "direction":
                        cell.directions[pin] = value
                        if value == "input" and pin not in cell.inputs:
                            cell.inputs.append(pin)
                        elif value == "output":
                            cell.outputs.setdefault(pin, None)
                    elif key in ("function", "state_function"):
                        cell.outputs[pin] = value
                elif depth == 3 and stack[-1] == "ff":
                    if key == "next_state":
                        cell.state["next"] = value
                    elif key == "clocked_on":
                        cell.state["clock"] = value
                    elif key in ("clear", "preset"):
                        cell.state[key] = value
    return masters


# Boolean functions of Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*+&|^()']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        node = terms[0]
        for term in terms[1:]:
            node = ("xor", [node, term])
        return node

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return node


def function_vars(node, found=None):
    found = [] if found is None else found
    kind = node[0]
    if kind == "var":
        if node[1] not in found:
            found.append(node[1])
    elif kind == "not":
        function_vars(node[1], found)
    elif kind in ("and", "or", "xor"):
        for term in node[1]:
            function_vars(term, found)
    return found


def python_text(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(node[1], names)})"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(python_text(term, names) for term in node[1]) + ")"


# Verilog netlists

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")


def db_name(escaped):
    """The database's name of an escaped Verilog identifier"""
    return escaped.replace("[", "\\[").replace("]", "\\]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, based, number, other = match.groups()
        if escaped is not None:
            yield ("id", db_name(escaped))
        elif word is not None:
            yield ("id", word)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


class Netlist:
    def __init__(self):
        self.top = None
        self.inputs = []         # bit names
        self.outputs = []
        self.cells = {}          # name -> (master, {pin: net})
        self.vectors = {}

    def expand(self, name, msb, lsb):
        step = 1 if lsb >= msb else -1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_verilog(path):
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    netlist = Netlist()
    position = 0

    def at(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else (None, None)

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise ValueError(f"{path}: expected '{value}' at token {position}, found {tokens[position]}")
        position += 1

    def read_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position][1])
        position += 1
        expect(":")
        lsb = int(tokens[position][1])
        position += 1
        expect("]")
        return msb, lsb

    def read_net():
        """one connection: a name, a bit, a constant or a concatenation, as a list of bit names"""
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while tokens[position][1] != "}":
                bits.extend(read_net())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "const":
            position += 1
            width, digits = value.split("'")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            width = int(width)
            return [f"1'b{(number >> (width - 1 - index)) & 1}" for index in range(width)]
        position += 1
        if tokens[position][1] == "[":
            position += 1
            index = int(tokens[position][1])
            position += 1
            if tokens[position][1] == ":":
                position += 1
                lsb = int(tokens[position][1])
                position += 2
                return netlist.expand(value, index, lsb)
            position += 1
            return [f"{value}[{index}]"]
        if value in netlist.vectors:
            return netlist.expand(value, *netlist.vectors[value])
        return [value]

    while position < len(tokens):
        kind, value = at()
        if value == "module":
            netlist.top = tokens[position + 1][1]
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value in ("input", "output", "wire", "inout"):
            direction = value
            position += 1
            bounds = None
            if at()[1] == "[":
                bounds = read_range()
            while True:
                name = tokens[position][1]
                position += 1
                bits = [name]
                if bounds:
                    netlist.vectors[name] = bounds
                    bits = netlist.expand(name, *bounds)
                if direction == "input":
                    netlist.inputs.extend(bits)
                elif direction == "output":
                    netlist.outputs.extend(bits)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                position += 1
                break
        elif value == "endmodule":
            position += 1
        elif value == "assign":
            raise ValueError(f"{path}: assign statements are not read")
        elif kind == "id":
            master = value
            name = tokens[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                if tokens[position][1] == ")":
                    bits = []
                else:
                    bits = read_net()
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            expect(";")
            netlist.cells[name] = (master, pins)
        else:
            position += 1
    return netlist


# Registers and their cones

def register_base(name):
    """A register's name without the cell kind that synthesis appends"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def bit_index(name):
    found = re.findall(r"\\?\[(\d+)\\?\]", register_base(name))
    return int(found[-1]) if found else 0


class Design:
    """A netlist read against the cell library, with its leaves and endpoints named by key

    Leaves are inputs, register states (the flop's QN output), macro outputs and
    clock gate outputs. Endpoints are register next states, clock gate enables,
    macro inputs, clear and preset pins and output ports. A key is shared by
    both designs, so that equal keys are the same signal.
    """

    def __init__(self, netlist, masters, constants=None, cuts=None, aliases=None):
        self.netlist = netlist
        self.masters = masters
        self.constants = dict(constants or {})
        self.cuts = dict(cuts or {})          # net -> leaf key (the net is read as that leaf)
        self.aliases = dict(aliases or {})    # register base name -> leaf key of its state
        self.driver = {}                      # net -> (cell, pin) or ("<port>", name)
        self.loads = {}
        self.registers = {}                   # base name -> cell name
        self.leaf_nets = {}                   # net -> key
        self.unknown = set()
        for port in netlist.inputs:
            self.driver[port] = ("<port>", port)
        for name, (master_name, pins) in netlist.cells.items():
            master = masters.get(master_name)
            if master is None:
                self.unknown.add(master_name)
                continue
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin in master.outputs or pin in master.outputs or master.directions.get(base_pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if master.sequential:
                self.registers[register_base(name)] = name
        self.order = None

    def master(self, cell):
        return self.masters[self.netlist.cells[cell][0]]

    def is_macro(self, cell):
        master = self.masters.get(self.netlist.cells[cell][0])
        return master is not None and not master.sequential and not master.clock_gate \
            and any(function is None for function in master.outputs.values())

    def leaf_key(self, net):
        """The key of a net that is a leaf, or None for a net of logic"""
        if net in self.cuts:
            return self.cuts[net]
        if net in self.constants:
            return None
        source = self.driver.get(net)
        if source is None:
            return ("open", net) if not net.startswith("1'b") else None
        cell, pin = source
        if cell == "<port>":
            return ("port", pin)
        master = self.master(cell)
        if master.sequential:
            base = register_base(cell)
            state = self.aliases.get(base, ("reg", base))
            function = master.outputs.get(pin)
            if function == master.state["vars"][0]:
                return state
            return ("not", state)
        if master.clock_gate:
            return ("gclk", cell)
        if self.is_macro(cell):
            return ("macro", cell, pin)
        return None

    def topological(self):
        if self.order is not None:
            return self.order
        order = []
        state = {}
        for start in list(self.driver):
            if start in state:
                continue
            stack = [(start, 0)]
            while stack:
                net, phase = stack.pop()
                if phase == 0:
                    if net in state:
                        continue
                    state[net] = 1
                    stack.append((net, 1))
                    if self.leaf_key(net) is not None or net in self.constants:
                        continue
                    source = self.driver.get(net)
                    if source is None or source[0] == "<port>":
                        continue
                    cell, pin = source
                    for input_net in self.gate_inputs(cell, pin):
                        if input_net not in state:
                            stack.append((input_net, 0))
                        elif state[input_net] == 1:
                            raise ValueError(f"combinational loop through {input_net}")
                else:
                    state[net] = 2
                    order.append(net)
        self.order = order
        return order

    def gate_inputs(self, cell, pin):
        master_name, pins = self.netlist.cells[cell]
        master = self.masters[master_name]
        function = master.outputs.get(pin)
        if function is None:
            return []
        return [pins[name] for name in function_vars(parse_function(function)) if name in pins]


# Shared evaluation of both designs

class Functions:
    """Compiled cell functions, for simulation and for the solver"""

    def __init__(self, masters):
        self.masters = masters
        self.compiled = {}

    def output(self, master_name, pin):
        key = (master_name, pin)
        if key not in self.compiled:
            master = self.masters[master_name]
            node = parse_function(master.outputs[pin])
            names = function_vars(node)
            arguments = {name: f"v{index}" for index, name in enumerate(names)}
            source = f"lambda M, {', '.join(arguments.values())}: {python_text(node, arguments)}" if names \
                else f"lambda M: {python_text(node, arguments)}"
            self.compiled[key] = (names, eval(source), node)
        return self.compiled[key]


def leaf_pattern(key, width, seed, mode):
    """Random values of a leaf; in correlated patterns the value follows the bit index, so
    that words of equal index bits compare equal"""
    text = repr(key)
    generator = random.Random(f"{seed}:{text}")
    value = generator.getrandbits(width)
    if mode == "plain":
        return value
    index = bit_index(key[1]) if len(key) > 1 and isinstance(key[1], str) else 0
    base = random.Random(f"{seed}:bit:{index}").getrandbits(width)
    flips = generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width) \
        & generator.getrandbits(width)
    if key[0] == "not":
        base = ~base & ((1 << width) - 1)
    return base ^ flips


def simulate(design, functions, width, seed):
    mask = (1 << width) - 1
    values = {}
    half = width // 2
    low = (1 << half) - 1

    def leaf(key):
        if key[0] == "not":
            return mask ^ leaf(key[1])
        plain = leaf_pattern(key, width, seed, "plain")
        mixed = leaf_pattern(key, width, seed, "mixed")
        return (plain & low) | (mixed & ~low & mask)

    for net in design.topological():
        if net in design.constants:
            values[net] = mask if design.constants[net] else 0
            continue
        if net.startswith("1'b"):
            values[net] = mask if net.endswith("1") else 0
            continue
        key = design.leaf_key(net)
        if key is not None:
            values[net] = leaf(key)
            continue
        source = design.driver.get(net)
        if source is None:
            values[net] = 0
            continue
        cell, pin = source
        master_name, pins = design.netlist.cells[cell]
        names, function, _ = functions.output(master_name, pin)
        values[net] = function(mask, *[values[pins[name]] if pins.get(name) else 0 for name in names]) & mask
    return values


def endpoint_nodes(design):
    """Each endpoint's key with the function that it computes: (kind, ...) -> (node, {var: net})"""
    endpoints = {}
    for cell, (master_name, pins) in design.netlist.cells.items():
        master = design.masters.get(master_name)
        if master is None:
            continue
        if master.sequential:
            base = register_base(cell)
            node = parse_function(master.state["next"])
            endpoints[("next", base)] = (node, {name: pins.get(name) for name in function_vars(node)})
            for kind in ("clear", "preset"):
                if master.state[kind]:
                    node = parse_function(master.state[kind])
                    endpoints[(kind, base)] = (node, {name: pins.get(name) for name in function_vars(node)})
        elif master.clock_gate:
            for pin in master.inputs:
                if pin != "CLK":
                    endpoints[("gate", cell, pin)] = (("var", pin), {pin: pins.get(pin)})
        elif design.is_macro(cell):
            for pin, net in pins.items():
                if pin.split("[")[0] in master.inputs or master.directions.get(pin.split("[")[0]) == "input":
                    endpoints[("macro_in", cell, pin)] = (("var", "P"), {"P": net})
    for port in design.netlist.outputs:
        endpoints[("out", port)] = (("var", "P"), {"P": port})
    return endpoints


def clock_source(design, net, depth=0):
    """The key of the clock that reaches a clock pin, through buffers and inverters"""
    for _ in range(64):
        source = design.driver.get(net)
        if source is None:
            return ("open", net)
        cell, pin = source
        if cell == "<port>":
            return ("port", pin)
        master = design.master(cell)
        if master.clock_gate:
            return ("gclk", cell)
        if master.sequential or design.is_macro(cell):
            return ("data", cell)
        inputs = design.gate_inputs(cell, pin)
        if len(inputs) != 1:
            return ("logic", cell)
        net = inputs[0]
    return ("deep", net)


# And-inverter graphs and their proofs

class Aig:
    """Both designs' logic as one graph of AND gates over shared leaves"""

    def __init__(self, functions):
        self.functions = functions
        self.inputs = {}
        self.ands = []
        self.table = {}
        self.literals = {}

    def variable_count(self):
        return len(self.inputs) + len(self.ands)

    def leaf(self, key):
        if key[0] == "not":
            return self.leaf(key[1]) ^ 1
        if key not in self.inputs:
            if self.ands:
                raise ValueError("leaves must come before gates")
            self.inputs[key] = 2 * (len(self.inputs) + 1)
        return self.inputs[key]

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0:
            return 0
        if left == 1:
            return right
        if left == right:
            return left
        if left ^ 1 == right:
            return 0
        key = (left, right)
        if key not in self.table:
            literal = 2 * (len(self.inputs) + len(self.ands) + 1)
            self.ands.append((literal, left, right))
            self.table[key] = literal
        return self.table[key]

    def node(self, node, terms):
        kind = node[0]
        if kind == "var":
            return terms[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.node(node[1], terms) ^ 1
        parts = [self.node(term, terms) for term in node[1]]
        if kind == "and":
            result = 1
            for part in parts:
                result = self.conjunction(result, part)
            return result
        if kind == "or":
            result = 0
            for part in parts:
                result = self.conjunction(result ^ 1, part ^ 1) ^ 1
            return result
        result = 0
        for part in parts:
            result = self.conjunction(self.conjunction(result, part ^ 1) ^ 1,
                                      self.conjunction(result ^ 1, part) ^ 1) ^ 1
        return result

    def add_leaves(self, design):
        for net in design.topological():
            key = design.leaf_key(net)
            if key is not None:
                self.leaf(key)

    def build(self, design, tag):
        literals = self.literals.setdefault(tag, {})
        for net in design.topological():
            if net in design.constants:
                literals[net] = 1 if design.constants[net] else 0
                continue
            if net.startswith("1'b"):
                literals[net] = 1 if net.endswith("1") else 0
                continue
            key = design.leaf_key(net)
            if key is not None:
                literals[net] = self.leaf(key)
                continue
            source = design.driver.get(net)
            if source is None:
                literals[net] = 0
                continue
            cell, pin = source
            master_name, pins = design.netlist.cells[cell]
            names, _, node = self.functions.output(master_name, pin)
            terms = {name: literals.get(pins.get(name), 0) if pins.get(name) else 0 for name in names}
            literals[net] = self.node(node, terms)
        return literals

    def write(self, path, outputs):
        """Binary AIGER: gates in order, each as two deltas of seven-bit groups"""
        def number(value):
            encoded = bytearray()
            while value >= 0x80:
                encoded.append((value & 0x7F) | 0x80)
                value >>= 7
            encoded.append(value)
            return encoded

        with open(path, "wb") as handle:
            handle.write(f"aig {self.variable_count()} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n"
                         .encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            body = bytearray()
            for literal, left, right in self.ands:
                body += number(literal - right)
                body += number(right - left)
            handle.write(bytes(body))

    def prove(self, pairs, work_dir, conflicts=2000):
        """Prove pairs of literals equal by SAT sweeping; True where proved"""
        outputs = []
        for left, right in pairs:
            outputs.append(self.conjunction(self.conjunction(left, right ^ 1) ^ 1,
                                            self.conjunction(left ^ 1, right) ^ 1) ^ 1)
        trivial = [literal == 0 for literal in outputs]
        if all(trivial):
            return trivial
        work_dir = os.path.abspath(work_dir)
        source = f"{work_dir}/miter.aig"
        target = f"{work_dir}/swept.aig"
        self.write(source, outputs)
        script = f"read_aiger {source}; &get -n; &fraig -C {conflicts}; &put; write_aiger -s {target}"
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, cwd=work_dir)
        if result.returncode != 0 or not os.path.exists(target):
            raise RuntimeError(f"SAT sweeping failed: {result.stdout[-2000:]} {result.stderr[-2000:]}")
        with open(target, "rb") as handle:
            header = handle.readline().split()
            inputs, latches, output_count = int(header[2]), int(header[3]), int(header[4])
            for _ in range(latches):
                handle.readline()
            swept = [int(handle.readline().split()[0]) for _ in range(output_count)]
        return [literal == 0 for literal in swept]
