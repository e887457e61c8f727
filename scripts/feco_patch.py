"""Functional ECO: the patch's size and its edits on the routed netlist"""

import argparse
import collections
import glob
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_cones as cones  # noqa: E402

WIDTH = 2048
SEED = 11


def progress(text):
    print(f"feco-patch: {text}", flush=True)


def unit_of(name):
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name else "top"


def is_synchronizer(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name.replace("\\", "")) for pattern in patterns)


class Patch:
    """Edits on the routed netlist that give it the patched netlist's function"""

    def __init__(self, old, new, masters, old_values, new_values, proven, args):
        self.old = old
        self.new = new
        self.masters = masters
        self.proven = proven
        self.old_values = old_values
        self.new_values = new_values
        self.args = args
        self.ops = []
        self.imported = {}           # new net -> routed net
        self.created_cells = {}      # new cell -> routed cell
        self.cell_unit = {}
        self.cell_master = {}
        self.complements = {}
        self.counter = 0
        self.unit = "top"
        self.matched = 0
        self.proof_failures = 0
        self.port_nets = {}
        for port in old.netlist.inputs:
            loads = old.loads.get(port, [])
            if len(loads) == 1:
                cell, pin = loads[0]
                master = old.master(cell)
                if re.match(r"BUF", master.name) and not master.sequential:
                    output = [net for out_pin, net in old.netlist.cells[cell][1].items() if out_pin == "Y"]
                    if output:
                        self.port_nets[port] = output[0]
                        continue
            self.port_nets[port] = port

    def name(self, kind):
        self.counter += 1
        return f"{self.args.name_prefix}_{kind}_{self.counter}"

    def add(self, *words):
        self.ops.append(" ".join(words))

    def new_net(self):
        net = self.name("net")
        self.add("net", net)
        return net

    def complement(self, net):
        if net not in self.complements:
            cell = self.name("inv")
            output = self.new_net()
            self.add("cell", cell, self.args.inverter, self.unit)
            self.add("connect", cell, "A", net)
            self.add("connect", cell, "Y", output)
            self.cell_unit[cell] = self.unit
            self.cell_master[cell] = self.args.inverter
            self.complements[net] = output
        return self.complements[net]

    def leaf_net(self, key):
        """The routed net of a leaf of the patched netlist"""
        if key[0] == "not":
            return self.complement(self.leaf_net(key[1]))
        kind = key[0]
        if kind == "port":
            return self.port_nets.get(key[1], key[1])
        if kind == "reg":
            base = key[1]
            if base in self.old.registers and base not in self.args.removed_registers:
                cell = self.old.registers[base]
                return self.old.netlist.cells[cell][1]["QN"]
            new_cell = self.new.registers[base]
            self.import_cell(new_cell)
            return self.imported[self.new.netlist.cells[new_cell][1]["QN"]]
        if kind == "macro":
            return self.old.netlist.cells[key[1]][1][key[2]]
        if kind == "cut":
            return self.import_net(key[1], through_cut=True)
        raise ValueError(f"no routed net for leaf {key}")

    def match(self, net):
        """A routed net proved equal to a net of the patched netlist, or its complement"""
        found = self.proven.get(net)
        if found is None:
            return None
        candidate, complemented = found
        self.matched += 1
        return self.complement(candidate) if complemented else candidate

    def import_net(self, net, through_cut=False):
        if net in self.imported:
            return self.imported[net]
        if net.startswith("1'b") or net in self.new.constants:
            value = net.endswith("1") if net.startswith("1'b") else self.new.constants[net]
            cell = self.name("tie")
            output = self.new_net()
            master = self.args.tie_high if value else self.args.tie_low
            self.add("cell", cell, master, self.unit)
            self.add("connect", cell, "H" if value else "L", output)
            self.cell_unit[cell] = self.unit
            self.cell_master[cell] = master
            self.imported[net] = output
            return output
        key = self.new.leaf_key(net)
        if key is not None and not (through_cut and key[0] == "cut"):
            target = self.leaf_net(key)
            self.imported[net] = target
            return target
        found = self.match(net) if not through_cut else None
        if found is not None:
            self.imported[net] = found
            return found
        source = self.new.driver.get(net)
        if source is None:
            raise ValueError(f"net {net} of the patched netlist has no driver")
        self.import_cell(source[0])
        return self.imported[net]

    def import_cell(self, cell):
        if cell in self.created_cells:
            return self.created_cells[cell]
        master_name, pins = self.new.netlist.cells[cell]
        master = self.masters[master_name]
        if master.sequential:
            name = cell
            if is_synchronizer(cell, self.args.synchronizers):
                placed_master = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", master_name)
            else:
                drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master_name)
                if not drive:
                    raise ValueError(f"new register {cell} is a {master_name}, which has no scan twin")
                placed_master = f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}"
        elif master.clock_gate:
            name = cell
            placed_master = master_name
        else:
            name = self.name("cell")
            placed_master = master_name
        self.created_cells[cell] = name
        unit = unit_of(cell) if master.sequential or master.clock_gate else self.unit
        self.add("cell", name, placed_master, unit)
        self.cell_unit[name] = unit
        caller_unit = self.unit
        self.unit = unit
        self.cell_master[name] = placed_master
        for pin, net in pins.items():
            if net in self.new.driver and self.new.driver[net] == (cell, pin):
                output = self.new_net()
                self.imported[net] = output
                self.add("connect", name, pin, output)
        for pin, net in pins.items():
            if self.new.driver.get(net) == (cell, pin):
                continue
            if master.sequential and pin == "CLK" or master.clock_gate and pin == "CLK":
                self.add("clock", name, pin, clock_text(cones.clock_source(self.new, net)))
                continue
            if master.clock_gate and pin == "SE":
                self.add("scan_enable", name, pin)
                continue
            self.add("connect", name, pin, self.import_net(net))
            if master.sequential and pin == "D" or master.clock_gate and pin == "ENA":
                self.add("endpoint", name, pin)
        if master.sequential and placed_master.startswith("SDFH"):
            self.add("scan_enable", name, "SE")
            self.add("scan_in", name, "SI")
        self.unit = caller_unit
        return name


def clock_text(key):
    return ":".join(str(part) for part in key)


def scan_only(design, cell, pin, depth=0):
    """True for a load that only leads to scan inputs or scan outputs"""
    if pin == "SI" or cell.startswith("scan_out_"):
        return True
    master = design.master(cell)
    if depth > 8 or master.sequential or master.clock_gate or len(master.outputs) != 1:
        return False
    if len(master.inputs) != 1:
        return False
    output = [net for out_pin, net in design.netlist.cells[cell][1].items() if out_pin in master.outputs]
    if not output:
        return False
    loads = design.loads.get(output[0], [])
    return bool(loads) and all(scan_only(design, load_cell, load_pin, depth + 1) for load_cell, load_pin in loads)


def dead_cells(old, masters, moved, reused, removed_registers):
    """Logic cells of the routed netlist whose outputs reach no register, clock gate,
    macro or output once the moved pins are off their nets"""
    combinational = set()
    kept = set()
    roots = []
    for cell, (master_name, pins) in old.netlist.cells.items():
        master = masters.get(master_name)
        if master is None:
            continue
        if not master.sequential and not master.clock_gate and not old.is_macro(cell):
            if master.outputs:
                combinational.add(cell)
            continue
        kept.add(cell)
        if cones.register_base(cell) in removed_registers:
            continue
        for pin, net in pins.items():
            if pin not in master.outputs and f"{cell}/{pin}" not in moved:
                roots.append(net)
    for port in old.netlist.outputs:
        source = old.driver.get(port)
        if source and f"{source[0]}/A" in moved:
            continue
        roots.append(port)
    roots.extend(net for net in reused if net in old.driver)
    live = set()
    seen = set()
    while roots:
        net = roots.pop()
        if net in seen:
            continue
        seen.add(net)
        source = old.driver.get(net)
        if source is None or source[0] == "<port>" or source[0] in live or source[0] in kept:
            continue
        cell = source[0]
        live.add(cell)
        for pin, input_net in old.netlist.cells[cell][1].items():
            if pin not in old.master(cell).outputs and f"{cell}/{pin}" not in moved:
                roots.append(input_net)
    return combinational - live


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--cut", action="append", default=[],
                        help="NET=REGISTER: the patched netlist's kept net that takes the place of the register's "
                             "output at its old loads")
    parser.add_argument("--synchronizer", dest="synchronizers", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--name-prefix", default="feco",
                        help="prefix of new cell and net names, one for each round on one database")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    args = parser.parse_args()
    started = time.time()

    # read the cells and both netlists
    libs = sorted(glob.glob(os.path.join(args.lib_dir, "asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*")))
    libs += sorted(glob.glob(os.path.join(args.lib_dir, "fake*.lib")))
    masters = cones.read_liberty(libs)
    progress(f"{len(masters)} cells from {len(libs)} libraries")
    old_netlist = cones.read_verilog(args.routed)
    new_netlist = cones.read_verilog(args.patched)
    progress(f"routed netlist {len(old_netlist.cells)} instances, patched netlist {len(new_netlist.cells)} cells")

    # the cut: the patched netlist's kept net reads as a leaf, and the routed
    # register's output reads as that leaf at its old loads
    cuts = {}
    aliases = {}
    for item in args.cut:
        net, register = item.split("=")
        cuts[net] = ("cut", net)
        aliases[register] = ("not", ("cut", net))
    constants = {"scan_en": 0}
    old = cones.Design(old_netlist, masters, constants=constants, aliases=aliases)
    new = cones.Design(new_netlist, masters, constants=constants, cuts=cuts)
    for net in cuts:
        if net not in new.driver:
            sys.exit(f"feco-patch: FAIL, the patched netlist has no net {net} to cut at")
    for register in aliases:
        if register not in old.registers:
            sys.exit(f"feco-patch: FAIL, the routed netlist has no register {register}")
    unknown = {name for name in new.unknown}
    if unknown:
        sys.exit(f"feco-patch: FAIL, cells without a function in the patched netlist: {sorted(unknown)[:5]}")

    # simulate both on the same leaf values
    functions = cones.Functions(masters)
    old_values = cones.simulate(old, functions, WIDTH, SEED)
    new_values = cones.simulate(new, functions, WIDTH, SEED)
    progress(f"simulated {len(old_values)} and {len(new_values)} nets, {time.time() - started:.0f} s")

    # compare every endpoint: simulation parts the differing ones, and SAT
    # sweeping of one graph of both designs proves the rest
    mask = (1 << WIDTH) - 1
    old_endpoints = cones.endpoint_nodes(old)
    new_endpoints = cones.endpoint_nodes(new)
    aig = cones.Aig(functions)
    aig.add_leaves(old)
    aig.add_leaves(new)
    old_literals = aig.build(old, "old")
    new_literals = aig.build(new, "new")
    progress(f"graph of {len(aig.inputs)} leaves and {len(aig.ands)} gates, {time.time() - started:.0f} s")

    def node_value(values, node, nets):
        names = cones.function_vars(node)
        arguments = {name: f"v{index}" for index, name in enumerate(names)}
        function = eval(f"lambda M{''.join(', ' + value for value in arguments.values())}: "
                        f"{cones.python_text(node, arguments)}")
        return function(mask, *[values.get(nets[name], 0) if nets[name] else 0 for name in names]) & mask

    def node_literal(literals, node, nets):
        return aig.node(node, {name: literals.get(net, 0) if net else 0 for name, net in nets.items()})

    classes = {}
    to_prove = []
    for key in sorted(set(old_endpoints) | set(new_endpoints), key=repr):
        if key not in new_endpoints:
            classes[key] = "removed"
            continue
        if key not in old_endpoints:
            classes[key] = "added"
            continue
        old_node, old_nets = old_endpoints[key]
        new_node, new_nets = new_endpoints[key]
        if node_value(old_values, old_node, old_nets) != node_value(new_values, new_node, new_nets):
            classes[key] = "changed"
            continue
        to_prove.append((key, node_literal(old_literals, old_node, old_nets),
                         node_literal(new_literals, new_node, new_nets)))
    os.makedirs(args.work, exist_ok=True)
    proved = aig.prove([(left, right) for _, left, right in to_prove], args.work)
    unknown_proofs = []
    for (key, _, _), equal in zip(to_prove, proved):
        classes[key] = "same" if equal else "changed"
        if not equal:
            unknown_proofs.append(key)
    progress(f"{len(classes)} endpoints compared, {len(to_prove) - len(unknown_proofs)} of {len(to_prove)} "
             f"proved equal by SAT sweeping, {time.time() - started:.0f} s")

    # registers by name, with their cones
    registers = {}
    for base in sorted(set(old.registers) | set(new.registers)):
        if base not in new.registers:
            registers[base] = "removed"
            continue
        if base not in old.registers:
            registers[base] = "added"
            continue
        changed = [key for key in classes if len(key) == 2 and key[1] == base and key[0] in ("next", "clear", "preset")
                   and classes[key] != "same"]
        old_clock = cones.clock_source(old, old.netlist.cells[old.registers[base]][1]["CLK"])
        new_clock = cones.clock_source(new, new.netlist.cells[new.registers[base]][1]["CLK"])
        if old_clock != new_clock:
            changed.append(("clock", base))
        registers[base] = "changed" if changed else "same"
    register_counts = collections.Counter(registers.values())
    progress("registers: " + ", ".join(f"{count} {kind}" for kind, count in sorted(register_counts.items())))

    # find routed nets equal to the patched netlist's nets in the cones to add
    needed = set()
    pending = []
    for key, kind in classes.items():
        if kind in ("changed", "added") and key in new_endpoints:
            pending.extend(net for net in new_endpoints[key][1].values() if net)
    for item in args.cut:
        pending.append(item.split("=")[0])
    while pending:
        net = pending.pop()
        if net in needed:
            continue
        needed.add(net)
        source = new.driver.get(net)
        if source is None or source[0] == "<port>":
            continue
        if new.leaf_key(net) is not None and net not in new.cuts:
            continue
        pending.extend(new.gate_inputs(source[0], source[1]))
    index = collections.defaultdict(list)
    for net, value in old_values.items():
        if value in (0, mask) or net in old.constants:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "<port>":
            continue
        leaf = old.leaf_key(net)
        if leaf is not None and leaf[0] not in ("reg", "not"):
            continue
        index[value].append(net)
    candidates = []
    for net in sorted(needed):
        if net in new.cuts or new.leaf_key(net) is not None:
            continue
        value = new_values.get(net)
        if value is None or value in (0, mask):
            continue
        for complemented, target in ((False, value), (True, value ^ mask)):
            for candidate in index.get(target, [])[:3]:
                candidates.append((net, candidate, complemented))
    proved = aig.prove([(new_literals[net], old_literals[candidate] ^ (1 if complemented else 0))
                        for net, candidate, complemented in candidates], args.work)
    proven = {}
    for (net, candidate, complemented), equal in zip(candidates, proved):
        if equal and net not in proven:
            proven[net] = (candidate, complemented)
    progress(f"{len(needed)} nets in the cones to add, {len(candidates)} routed candidates, "
             f"{len(proven)} proved equal, {time.time() - started:.0f} s")

    # build the edits
    removed_registers = {base for base, kind in registers.items() if kind == "removed"}
    args.removed_registers = removed_registers
    patch = Patch(old, new, masters, old_values, new_values, proven, args)

    # move the cut register's functional loads to the complement of the kept net
    moved_loads = []
    for net, register in [item.split("=") for item in args.cut]:
        cell = old.registers[register]
        output = old.netlist.cells[cell][1]["QN"]
        patch.unit = "top"
        gated = patch.import_net(net, through_cut=True)
        target = patch.complement(gated)
        for load_cell, load_pin in old.loads.get(output, []):
            if scan_only(old, load_cell, load_pin):
                continue
            patch.add("connect", load_cell, load_pin, target)
            moved_loads.append(f"{load_cell}/{load_pin}")
    progress(f"{len(moved_loads)} loads of the cut moved")

    # rewire the changed endpoints and add the new registers, clock gates and ports
    rewired = []
    for key, kind in sorted(classes.items(), key=lambda item: repr(item[0])):
        if kind not in ("changed", "added"):
            continue
        if key[0] in ("next", "clear", "preset"):
            base = key[1]
            if registers[base] == "added":
                patch.unit = unit_of(base)
                patch.import_cell(new.registers[base])
                continue
            new_cell = new.registers[base]
            old_cell = old.registers[base]
            patch.unit = unit_of(base)
            new_master = masters[new.netlist.cells[new_cell][0]]
            pins = ["D"] if key[0] == "next" else [pin for pin in new_master.inputs if pin in ("SETN", "RESETN")]
            for pin in pins:
                target = patch.import_net(new.netlist.cells[new_cell][1][pin])
                patch.add("connect", old_cell, pin, target)
                patch.add("endpoint", old_cell, pin)
                rewired.append(f"{old_cell}/{pin}")
        elif key[0] == "gate":
            cell, pin = key[1], key[2]
            patch.unit = unit_of(cell)
            if cell not in old.netlist.cells:
                patch.import_cell(cell)
                continue
            if pin == "SE":
                continue
            target = patch.import_net(new.netlist.cells[cell][1][pin])
            patch.add("connect", cell, pin, target)
            patch.add("endpoint", cell, pin)
            rewired.append(f"{cell}/{pin}")
        elif key[0] == "macro_in":
            cell, pin = key[1], key[2]
            patch.unit = unit_of(cell)
            target = patch.import_net(new.netlist.cells[cell][1][pin])
            patch.add("connect", cell, pin, target)
            patch.add("endpoint", cell, pin)
            rewired.append(f"{cell}/{pin}")
        elif key[0] == "out":
            port = key[1]
            patch.unit = "top"
            source = old.driver.get(port)
            if source is None or not old.master(source[0]).name.startswith("BUF"):
                sys.exit(f"feco-patch: FAIL, output {port} has no port buffer to rewire")
            target = patch.import_net(port)
            patch.add("connect", source[0], "A", target)
            patch.add("endpoint", source[0], "A")
            rewired.append(f"{source[0]}/A")
    for base, kind in registers.items():
        if kind == "changed" and not any(classes.get((what, base)) in ("changed", "added")
                                         for what in ("next", "clear", "preset")):
            sys.exit(f"feco-patch: FAIL, register {base} changed its clock, which the ECO does not rewire")
    for base in sorted(removed_registers):
        patch.add("remove", old.registers[base])
    progress(f"{len(rewired)} endpoint pins rewired, {len(patch.cell_master)} cells added, "
             f"{patch.matched} routed nets reused, {time.time() - started:.0f} s")

    # cells left dead in the routed netlist, less those that had no load before
    reused = {line.split()[3] for line in patch.ops if line.startswith("connect")}
    moved = set(moved_loads) | set(rewired)
    dead = sorted(dead_cells(old, masters, moved, reused, removed_registers)
                  - dead_cells(old, masters, set(), set(), set()))
    dead_area = sum(masters[old.netlist.cells[cell][0]].area for cell in dead)
    for cell in dead:
        patch.add("sweep", cell)

    # write the edits
    os.makedirs(os.path.dirname(os.path.abspath(args.patch)), exist_ok=True)
    with open(args.patch, "w") as handle:
        for line in patch.ops:
            handle.write(line + "\n")
    progress(f"wrote {len(patch.ops)} edits to {args.patch}")

    # sum the new cells by unit
    added_units = collections.defaultdict(lambda: [0, 0.0, 0, 0])
    for cell, master_name in patch.cell_master.items():
        unit = patch.cell_unit[cell]
        master = masters[master_name]
        entry = added_units[unit]
        entry[0] += 1
        entry[1] += master.area
        if master.sequential:
            entry[2] += 1
        if master.clock_gate:
            entry[3] += 1

    register_units = collections.defaultdict(collections.Counter)
    for base, kind in registers.items():
        register_units[unit_of(base)][kind] += 1
    endpoint_counts = collections.Counter(kind for kind in classes.values())

    # write the report
    lines = []
    lines.append("Patch size of the functional ECO")
    lines.append("")
    lines.append(f"routed netlist   {args.routed}")
    lines.append(f"patched netlist  {args.patched}")
    for item in args.cut:
        net, register = item.split("=")
        lines.append(f"cut point        {net} takes the place of {register} at {len(moved_loads)} loads")
    lines.append("")
    lines.append("Registers by unit (by name, and by a proof of next state and clock)")
    lines.append(f"{'unit':<16} {'same':>7} {'changed':>8} {'added':>7} {'removed':>8}")
    totals = collections.Counter()
    for unit in sorted(register_units):
        counts = register_units[unit]
        totals.update(counts)
        lines.append(f"{unit:<16} {counts['same']:>7} {counts['changed']:>8} {counts['added']:>7} {counts['removed']:>8}")
    lines.append(f"{'all':<16} {totals['same']:>7} {totals['changed']:>8} {totals['added']:>7} {totals['removed']:>8}")
    lines.append("")
    lines.append("Endpoints (register next states, clock gate enables, macro inputs, outputs)")
    lines.append("  " + ", ".join(f"{count} {kind}" for kind, count in sorted(endpoint_counts.items()))
                 + f"; of the changed, {len(unknown_proofs)} agreed in simulation and were parted by the proof")
    lines.append("")
    lines.append("New cells by unit (the cones of changed and added endpoints, less reused routed nets)")
    lines.append(f"{'unit':<16} {'cells':>7} {'area um2':>9} {'flops':>6} {'gates':>6}")
    all_cells = 0
    all_area = 0.0
    for unit in sorted(added_units):
        count, area, flops, gates = added_units[unit]
        all_cells += count
        all_area += area
        lines.append(f"{unit:<16} {count:>7} {area:>9.1f} {flops:>6} {gates:>6}")
    lines.append(f"{'all':<16} {all_cells:>7} {all_area:>9.1f}")
    lines.append("")
    lines.append(f"Routed nets reused in the new cones: {patch.matched}")
    lines.append(f"Endpoint pins rewired: {len(rewired)}; loads moved to the cut: {len(moved_loads)}")
    lines.append(f"Routed cells left dead and swept: {len(dead)} ({dead_area:.1f} um2); "
                 f"registers removed: {len(removed_registers)}")
    lines.append("")
    lines.append("Bounds for the ECO")
    sinks = collections.Counter(line.split()[3] for line in patch.ops
                                if line.startswith("clock ") and line.split()[2] == "CLK"
                                and not patch.cell_master.get(line.split()[1], "").startswith("ICG"))
    clock_buffers = sum((count + 19) // 20 for count in sinks.values())
    lines.append(f"  removed: at most {len(dead) + len(removed_registers)}, the swept cells and removed registers")
    lines.append(f"  added: {all_cells} patch cells and about {clock_buffers} clock buffers (one for each 20 new "
                 f"registers of a clock net), and the buffers that repair adds")
    lines.append("  moved: none of the unchanged cells, which stay locked while the new cells are placed")
    lines.append("")
    lines.append(f"Run time {time.time() - started:.0f} s")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    summary = {
        "registers": {kind: sorted(base for base, value in registers.items() if value == kind)
                      for kind in ("changed", "added", "removed")},
        "register_counts": dict(register_counts),
        "endpoints": dict(endpoint_counts),
        "unknown_proofs": [repr(key) for key in unknown_proofs],
        "new_cells": all_cells,
        "new_area": round(all_area, 2),
        "new_cells_by_unit": {unit: entry[:2] for unit, entry in added_units.items()},
        "dead_cells": dead,
        "moved_loads": moved_loads,
        "rewired": rewired,
        "reused_nets": patch.matched,
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
