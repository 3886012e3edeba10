#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch for a routed level
# ============================================================================
"""Write the cells and connections that take a routed netlist to a new RTL.

    eco_patch.py ROUTED.v BASE_REF.v NEW_REF.v OUT.tcl --points REGEX
                 --lef FILE... --liberty FILE... [--tie-low PORT...] [--ignore PATTERN...]

ROUTED.v is the level's routed netlist. BASE_REF.v and NEW_REF.v are the base
and the new RTL synthesized by one script, with the changed module's outputs
kept as nets (names matching REGEX) in both. Registers, clock gates and macros carry the same names in all three
netlists. Synthesis maps a level again after any change, so nets are matched
by function: random simulation proposes a routed net for each net of the new
netlist, and a SAT proof decides.

The patch works at those outputs first. Where the routed
netlist has a net equal to an output's base function, a copy of the new
instance logic takes over all of that net's loads, so the logic behind it is
kept. The patched netlist is then proved against the new one at every
register, clock gate, macro input and output port. A pin that still differs
gets its input cone copied from the new netlist, down to nets proved equal to
nets of the patched one.

OUT.tcl sets eco_cells (name, master and pin references of each new cell),
eco_moves (a routed driver pin whose loads go to a new net) and eco_roots
(a pin with its new reference). A reference is {net NAME} for a new net,
{pin CELL PIN} for the output of a routed cell, {port NAME} for an input port
and {tie 0} or {tie 1}.
"""

import argparse
import fnmatch
import gzip
import re
import sys

import numpy
from pysat.solvers import Solver

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
CLOCK_PINS = ("CLK", "clk")


# ============================================================================
# Cell views
# ============================================================================

def read_pin_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin.split("[")[0])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_functions(liberty_files):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", match.group(1))
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


# ============================================================================
# Netlist
# ============================================================================

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


class Netlist:
    def __init__(self, path, outputs, tag, tie_low=()):
        self.tag = tag
        self.outputs_of = outputs
        self.tie_low = set(tie_low)
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(body):
            name = clean(name)
            if high == "":
                bits = [name]
            else:
                first, last = sorted((int(low), int(high)))
                bits = [f"{name}[{i}]" for i in range(first, last + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.assigns = {}
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns[clean(target)] = clean(source)
        self.cells = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            if master not in outputs:
                sys.exit(f"eco_patch: no LEF pins for {master} ({name})")
            connections = {}
            for pin, nets in CONNECTION.findall(pins):
                nets = split_bus(nets)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[clean(name)] = (master, connections)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, set()).add((name, pin))
        self._order = None

    def rename(self, names):
        taken = set(names.values())
        names = dict(names)
        for name in self.cells:
            if name in taken and name not in names:
                names[name] = name + "n"
        self.cells = {names.get(name, name): cell for name, cell in self.cells.items()}
        self.index()

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs_of[master]

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def leaf(self, net):
        """The shared name of a net that every netlist has, else None."""
        net = self.resolve(net)
        if net in ("1'b0", "1'b1"):
            return ("tie", net[-1])
        if net in self.tie_low:
            return ("tie", "0")
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", self.tag, net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return ("cell", name, pin)
        if TIE_CELL.match(master):
            return ("tie", "1" if master.startswith("TIEHI") else "0")
        return None

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return sorted((p, self.resolve(n)) for p, n in connections.items() if not self.is_output(master, p))

    def order(self):
        """Every driven net, each after the inputs of its driving gate."""
        if self._order is None:
            done = set()
            order = []
            for start in sorted(set(self.driver) | self.inputs):
                stack = [(start, False)]
                while stack:
                    net, expanded = stack.pop()
                    if net in done:
                        continue
                    if expanded or self.leaf(net) is not None:
                        done.add(net)
                        order.append(net)
                        continue
                    stack.append((net, True))
                    stack.extend((n, False) for _, n in self.inputs_of(self.driver[net][0]) if n not in done)
            self._order = order
        return self._order

    def roots(self, ignore):
        """Input pins of state cells and macros, and output ports, but clocks."""
        pins = {}
        for name, (master, connections) in self.cells.items():
            if SEQUENTIAL.match(master):
                for pin, net in connections.items():
                    if not self.is_output(master, pin) and pin not in CLOCK_PINS:
                        pins[("pin", name, pin)] = self.resolve(net)
        for port in self.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore):
                pins[("port", port)] = self.resolve(port)
        return pins


# ============================================================================
# State cells
# ============================================================================

def kind(master):
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fake"):
        return master
    return "flop"


def pair_state_cells(routed, netlist):
    """Give a reference netlist's unnamed clock gates and flops routed names.

    A clock gate is known by the named registers behind it, through the clock
    tree's buffers. The few unnamed flops (recoded state machines) are paired
    in the order of their numbers. A pair that is not the same state bit still
    gives a patch equal to the new netlist, with those flops renamed, since
    every reference to the flop goes to its partner; no clock pin changes."""
    def unnamed(target, gate):
        cells = [n for n, (m, _) in target.cells.items()
                 if re.fullmatch(r"_\d+_", n) and SEQUENTIAL.match(m) and (kind(m) == "gate") == gate]
        return sorted(cells, key=lambda n: int(n.strip("_")))

    def registers_behind(target, name):
        found = set()
        stack = [target.cells[name][1]["GCLK"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in target.loads.get(net, ()):
                master, connections = target.cells[load]
                if BUFFER.match(master) or master.startswith("INV"):
                    stack.extend(n for p, n in connections.items() if target.is_output(master, p))
                elif not re.fullmatch(r"_\d+_", load):
                    found.add(load)
        return frozenset(found)

    routed_gates = {registers_behind(routed, name): name for name in unnamed(routed, True)}
    rename = {}
    for name in unnamed(netlist, True):
        found = routed_gates.get(registers_behind(netlist, name))
        if found is None:
            sys.exit(f"eco_patch: clock gate {name} of {netlist.tag} matches no routed clock gate")
        rename[name] = found
    routed_flops = unnamed(routed, False)
    flops = unnamed(netlist, False)
    if len(routed_flops) != len(flops):
        sys.exit(f"eco_patch: {len(routed_flops)} unnamed routed flops, {len(flops)} in {netlist.tag}")
    rename.update(zip(flops, routed_flops))
    if len(set(rename.values())) != len(rename):
        sys.exit(f"eco_patch: unnamed state cells of {netlist.tag} do not pair one to one")
    netlist.rename(rename)

    routed_state = {n: kind(m) for n, (m, _) in routed.cells.items() if SEQUENTIAL.match(m)}
    state = {n: kind(m) for n, (m, _) in netlist.cells.items() if SEQUENTIAL.match(m)}
    if state != routed_state:
        only_routed = sorted(set(routed_state) - set(state))[:10]
        only_here = sorted(set(state) - set(routed_state))[:10]
        other = sorted(n for n in set(state) & set(routed_state) if state[n] != routed_state[n])[:10]
        sys.exit(f"eco_patch: state cells of {netlist.tag} differ from the routed ones (routed only "
                 f"{only_routed}, {netlist.tag} only {only_here}, other kind {other}); "
                 f"a patch that adds a register is not supported")


# ============================================================================
# Simulation and proof
# ============================================================================

class Prover:
    """Random simulation of every netlist, and SAT proofs on their union."""

    def __init__(self, functions, words, conflicts):
        self.functions = functions
        self.words = words
        self.conflicts = conflicts
        self.random = numpy.random.default_rng(1)
        self.values = {}
        self.variables = {}
        self.solver = Solver(name="cd15")
        self.encoded = set()
        self.tables = {}
        self.proofs = 0
        self.undecided = 0
        self.signatures = {}

    def variable(self, item):
        if item not in self.variables:
            self.variables[item] = len(self.variables) + 1
        return self.variables[item]

    def item(self, netlist, net):
        alias = getattr(netlist, "alias", None)
        if alias and netlist.resolve(net) in alias:
            return self.item(alias[netlist.resolve(net)], netlist.resolve(net))
        leaf = netlist.leaf(net)
        return leaf if leaf is not None else (netlist.tag, netlist.resolve(net))

    def simulate(self, netlist):
        for net in netlist.order():
            item = self.item(netlist, net)
            if item in self.values:
                continue
            leaf = netlist.leaf(net)
            if leaf is not None:
                if leaf[0] == "tie":
                    fill = numpy.uint64(0) if leaf[1] == "0" else ~numpy.uint64(0)
                    self.values[item] = numpy.full(self.words, fill, dtype=numpy.uint64)
                else:
                    self.values[item] = self.random.integers(0, 2 ** 64, self.words, dtype=numpy.uint64)
                continue
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            inputs = {p: self.values[self.item(netlist, n)] for p, n in netlist.inputs_of(name)}
            self.values[item] = eval(self.functions[master][pin], {"v": inputs})

    def signature(self, netlist, net):
        return self.values[self.item(netlist, net)].tobytes()

    def index(self, netlist, usable=lambda net: True):
        table = {}
        for net in netlist.order():
            if usable(net):
                value = self.values[self.item(netlist, net)]
                table.setdefault(value.tobytes(), []).append((net, False))
                table.setdefault((~value).tobytes(), []).append((net, True))
        self.signatures[netlist.tag] = table

    def candidates(self, netlist, net, target):
        return self.signatures[target.tag].get(self.signature(netlist, net), [])

    def table(self, master, pin, pins):
        key = (master, pin)
        if key not in self.tables:
            rows = []
            for row in range(1 << len(pins)):
                values = {p: (row >> i) & 1 for i, p in enumerate(pins)}
                rows.append(eval(self.functions[master][pin], {"v": values}) & 1)
            self.tables[key] = rows
        return self.tables[key]

    def encode(self, netlist, net):
        stack = [net]
        while stack:
            current = stack.pop()
            alias = getattr(netlist, "alias", None)
            if alias and netlist.resolve(current) in alias:
                self.encode(alias[netlist.resolve(current)], netlist.resolve(current))
                continue
            item = self.item(netlist, current)
            if item in self.encoded:
                continue
            self.encoded.add(item)
            if netlist.leaf(current) is not None:
                if item[0] == "tie":
                    literal = self.variable(item)
                    self.solver.add_clause([literal if item[1] == "1" else -literal])
                continue
            name, pin = netlist.driver[netlist.resolve(current)]
            master = netlist.cells[name][0]
            inputs = netlist.inputs_of(name)
            literals = [self.variable(self.item(netlist, n)) for _, n in inputs]
            output = self.variable(item)
            for row, value in enumerate(self.table(master, pin, [p for p, _ in inputs])):
                clause = [-l if (row >> i) & 1 else l for i, l in enumerate(literals)]
                clause.append(output if value else -output)
                self.solver.add_clause(clause)
            stack.extend(n for _, n in inputs)

    def equal(self, first, first_net, second, second_net, inverted=False):
        """True only when the proof shows both nets equal, or one the other's
        complement where inverted is set."""
        a = self.item(first, first_net)
        b = self.item(second, second_net)
        if a == b:
            return not inverted
        other = ~self.values[b] if inverted else self.values[b]
        if self.values[a].tobytes() != other.tobytes():
            return False
        self.encode(first, first_net)
        self.encode(second, second_net)
        x = self.variable(a)
        y = -self.variable(b) if inverted else self.variable(b)
        miter = self.variable(("miter", a, b, inverted))
        self.solver.add_clause([-miter, x, y])
        self.solver.add_clause([-miter, -x, -y])
        self.solver.conf_budget(self.conflicts)
        result = self.solver.solve_limited(assumptions=[miter])
        self.proofs += 1
        if result is None:
            self.undecided += 1
            return False
        if result:
            return False
        self.solver.add_clause([-x, y])
        self.solver.add_clause([x, -y])
        return True

    def match(self, netlist, net, target, limit=4):
        """An equal target net as (net, inverted), preferring the true one."""
        found = sorted(self.candidates(netlist, net, target), key=lambda c: c[1])
        for candidate, inverted in found[:limit]:
            if self.equal(netlist, net, target, candidate, inverted):
                return (candidate, inverted)
        return None

    def sweep(self, source, target, known=None, limit=8):
        """An equal target net for every net of source, from the leaves up.

        The first candidates are the outputs of target gates that read the
        nets already matched to the gate's inputs, through buffers, since
        signatures alone leave many quiet nets (wide address compares) with
        one signature."""
        leaves = {}
        for net in target.order():
            if target.leaf(net) is not None:
                leaves.setdefault(self.item(target, net), net)
        readers = {}

        def outputs_reading(net):
            if net not in readers:
                found = []
                stack = [net]
                seen = set()
                while stack:
                    current = stack.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    for load, _ in target.loads.get(current, ()):
                        master, connections = target.cells[load]
                        if SEQUENTIAL.match(master):
                            continue
                        outputs = [n for p, n in connections.items() if target.is_output(master, p)]
                        if BUFFER.match(master):
                            stack.extend(outputs)
                        found.extend(outputs)
                readers[net] = found
            return readers[net]

        result = dict(known or {})
        for net in source.order():
            if net in result:
                continue
            item = self.item(source, net)
            if item in leaves:
                result[net] = (leaves[item], False)
                continue
            driver = source.driver.get(source.resolve(net))
            if driver is None or source.leaf(net) is not None and item[0] != "virtual":
                if getattr(source, "alias", None) is None or source.resolve(net) not in source.alias:
                    continue
            signature = self.signature(source, net)
            tried = set()
            counts = {}
            if driver is not None and not (getattr(source, "alias", None) and source.resolve(net) in source.alias):
                for _, input_net in source.inputs_of(driver[0]):
                    matched = result.get(input_net)
                    if matched is None:
                        continue
                    for candidate in outputs_reading(matched[0]):
                        counts[candidate] = counts.get(candidate, 0) + 1
            near = sorted(counts, key=lambda n: -counts[n])
            found = None
            complement = (~self.values[item]).tobytes()
            for candidate in near:
                candidate_signature = self.signature(target, candidate)
                if candidate_signature not in (signature, complement):
                    continue
                inverted = candidate_signature != signature
                tried.add((candidate, inverted))
                if self.equal(source, net, target, candidate, inverted):
                    found = (candidate, inverted)
                    break
            if found is None:
                listed = sorted(self.signatures[target.tag].get(signature, []), key=lambda c: c[1])
                for candidate, inverted in listed[:limit]:
                    if (candidate, inverted) not in tried and self.equal(source, net, target, candidate, inverted):
                        found = (candidate, inverted)
                        break
            if found is not None:
                result[net] = found
        return result


def virtual_base(new, base, points):
    """The new netlist with the given nets computed as in the base one."""
    result = Netlist.__new__(Netlist)
    result.__dict__.update(new.__dict__)
    result.tag = "virtual"
    result.alias = {net: base for net in points}
    result._order = None
    leaf = Netlist.leaf

    def virtual_leaf(net):
        if result.resolve(net) in result.alias:
            return ("alias", result.resolve(net))
        return leaf(result, net)
    result.leaf = virtual_leaf
    return result


# ============================================================================
# Patch
# ============================================================================

class Patch:
    """New cells copied from the new netlist onto a target netlist."""

    def __init__(self, new, prefix):
        self.new = new
        self.prefix = prefix
        self.cells = {}
        self.references = {}
        self.inverters = {}

    def inverter(self, reference):
        """A new inverter on a reference, shared by every user."""
        key = repr(reference)
        if key not in self.inverters:
            name = f"inv{len(self.inverters)}"
            net = ["net", f"{self.prefix}{name}_out"]
            self.cells[name] = ("INVx1_ASAP7_75t_L", [("A", reference), ("Y", net)])
            self.inverters[key] = net
        return self.inverters[key]

    def resolve(self, found):
        if found is not None and found[0] == "inv":
            return self.inverter(found[1])
        return found

    def reference(self, net, equal_to):
        """Reference of a new net, copying its cone where no target net equals it."""
        new = self.new
        work = []

        def visit(current):
            current = new.resolve(current)
            if current in self.references:
                return self.references[current]
            leaf = new.leaf(current)
            if leaf is not None and leaf[0] == "tie":
                self.references[current] = ["tie", leaf[1]]
                return self.references[current]
            found = self.resolve(equal_to(current))
            if found is not None:
                self.references[current] = found
                return found
            if leaf is not None:
                sys.exit(f"eco_patch: new net {current} ({leaf}) has no equal in the routed netlist")
            self.references[current] = ["net", self.prefix + current]
            work.append(new.driver[current][0])
            return self.references[current]

        result = visit(net)
        while work:
            name = work.pop()
            if name in self.cells:
                continue
            master, connections = new.cells[name]
            pins = []
            self.cells[name] = (master, pins)
            for pin, net_name in sorted(connections.items()):
                if new.is_output(master, pin):
                    pins.append((pin, ["net", self.prefix + new.resolve(net_name)]))
                else:
                    pins.append((pin, visit(net_name)))
        return result


def routed_reference(routed, net):
    net = routed.resolve(net)
    leaf = routed.leaf(net)
    if leaf is not None and leaf[0] == "tie":
        return ["tie", leaf[1]]
    if net in routed.inputs:
        return ["port", net]
    name, pin = routed.driver[net]
    return ["pin", name, pin]


def patched_netlist(routed, patch, moves, tag):
    """The routed netlist with the patch's cells and load moves, for the proof."""
    result = Netlist.__new__(Netlist)
    result.tag = tag
    result.outputs_of = routed.outputs_of
    result.tie_low = routed.tie_low
    result.inputs = set(routed.inputs)
    result.outputs = set(routed.outputs)
    result.assigns = dict(routed.assigns)
    moved = {}
    for net, reference in moves:
        moved[net] = reference
    cells = {}

    def net_of(reference):
        if reference[0] == "net":
            return reference[1]
        if reference[0] == "tie":
            return "1'b" + reference[1]
        if reference[0] == "port":
            return reference[1]
        return routed.cells[reference[1]][1][reference[2]]

    for name, (master, connections) in routed.cells.items():
        updated = {}
        for pin, net in connections.items():
            net = routed.resolve(net)
            if not routed.is_output(master, pin) and net in moved:
                updated[pin] = net_of(moved[net])
            else:
                updated[pin] = net
        cells[name] = (master, updated)
    for name, (master, pins) in patch.cells.items():
        cells[patch.prefix + name] = (master, {pin: net_of(reference) for pin, reference in pins})
    # An output port that a moved net drove now takes the new net
    for port in list(result.outputs):
        net = routed.resolve(port)
        if net in moved:
            result.assigns[port] = net_of(moved[net])
    result.cells = cells
    result.index()
    return result


def tcl(items):
    return "{" + " ".join(tcl(i) if isinstance(i, (list, tuple)) else "{" + str(i) + "}" for i in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("routed")
    parser.add_argument("base_ref")
    parser.add_argument("new_ref")
    parser.add_argument("out")
    parser.add_argument("--points", required=True)
    parser.add_argument("--prefer", nargs="*", default=[])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tie-low", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--conflicts", type=int, default=50000)
    args = parser.parse_args()

    outputs = read_pin_directions(args.lef)
    functions = read_functions(args.liberty)
    routed = Netlist(args.routed, outputs, "routed", args.tie_low)
    base = Netlist(args.base_ref, outputs, "base", args.tie_low)
    new = Netlist(args.new_ref, outputs, "new", args.tie_low)
    for netlist in (routed, base, new):
        for name, (master, _) in netlist.cells.items():
            if not SEQUENTIAL.match(master) and not TIE_CELL.match(master) and master not in functions:
                sys.exit(f"eco_patch: no Liberty function for {master} ({name})")
    pair_state_cells(routed, base)
    pair_state_cells(routed, new)

    prover = Prover(functions, args.words, args.conflicts)
    for netlist in (routed, base, new):
        prover.simulate(netlist)
    prover.index(routed)

    def reference_to(target, matches):
        def find(net):
            found = matches.get(new.resolve(net))
            if found is None:
                return None
            found, inverted = found
            if found in target.driver and target.driver[found][0].startswith(args.prefix):
                reference = ["net", found]
            else:
                reference = routed_reference(routed, found)
            return ["inv", reference] if inverted else reference
        return find

    # Every net of the new reference against the routed netlist
    routed_matches = prover.sweep(new, routed)
    find_new = reference_to(routed, routed_matches)
    print(f"eco_patch: {len(routed_matches)} of {len(new.order())} new nets equal routed nets")

    # Outputs of the changed logic, kept as nets in both references
    point_name = re.compile(args.points)
    outputs_changed = sorted(net for net in new.driver if point_name.fullmatch(net))
    missing = [net for net in outputs_changed if net not in base.driver]
    if not outputs_changed or missing:
        sys.exit(f"eco_patch: point nets missing ({len(outputs_changed)} in the new reference, "
                 f"not in the base one: {missing[:5]})")

    # Rectification points: routed nets equal to an output's base function.
    # Each instance takes its first point (in the order of --prefer) that
    # the routed netlist has; the later points then follow from it.
    def rank(net):
        instance, _, name = net.rpartition(".")
        order = args.prefer.index(name) if name in args.prefer else len(args.prefer)
        return (instance, order)

    patch = Patch(new, args.prefix)
    moves = []
    unmatched = []
    kept = 0
    settled = set()
    for net in sorted(outputs_changed, key=rank):
        instance = rank(net)[0]
        if find_new(net) is not None:
            kept += 1
            continue
        if instance in settled:
            continue
        # Synthesis may have built one function more than once, so every
        # routed net equal to the base function takes the new logic
        points = [(candidate, inverted) for candidate, inverted in prover.candidates(base, net, routed)
                  if prover.equal(base, net, routed, candidate, inverted)]
        if not points:
            unmatched.append(net)
            continue
        reference = patch.reference(net, find_new)
        for point, inverted in points:
            moves.append((routed.resolve(point), patch.inverter(reference) if inverted else reference))
        settled.add(instance)
    unmatched = [net for net in unmatched if rank(net)[0] not in settled]
    for net in unmatched:
        print("eco_patch: no routed equal for", net)
    print(f"eco_patch: {len(outputs_changed)} point nets, {kept} unchanged, {len(settled)} instances "
          f"moved to new logic at {len(moves)} routed nets, {len(unmatched)} without a routed equal")

    # Behind the points, synthesis may have merged a compare result into its
    # readers, so a routed reader need not read the moved net. The first nets
    # behind every point whose base function the routed netlist has take the
    # new logic too.
    virtual = virtual_base(new, base, outputs_changed)
    prover.simulate(virtual)
    affected = set(outputs_changed)
    for net in new.order():
        if net in affected or new.leaf(net) is not None:
            continue
        if any(n in affected for _, n in new.inputs_of(new.driver[net][0])):
            affected.add(net)
    known = {net: found for net, found in routed_matches.items() if net not in affected}
    virtual_matches = prover.sweep(virtual, routed, known)
    moved_nets = {routed.resolve(net) for net, _ in moves}
    later = 0
    open_nets = set(outputs_changed)
    for net in new.order():
        if net in open_nets or new.leaf(net) is not None:
            continue
        if not any(n in open_nets for _, n in new.inputs_of(new.driver[net][0])):
            continue
        found = virtual_matches.get(net)
        if found is None:
            open_nets.add(net)
            continue
        reference = None
        for point, inverted in prover.candidates(virtual, net, routed):
            if routed.resolve(point) in moved_nets or not prover.equal(virtual, net, routed, point, inverted):
                continue
            if reference is None:
                reference = patch.reference(net, find_new)
            moves.append((routed.resolve(point), patch.inverter(reference) if inverted else reference))
            moved_nets.add(routed.resolve(point))
            later += 1
    print(f"eco_patch: {len(affected)} nets behind the points, {later} routed nets among them moved to new logic")
    print(f"eco_patch: {len(patch.cells)} new cells for the points")

    # Proof of the patched netlist at every pin; a pin that differs gets its cone
    patched = patched_netlist(routed, patch, moves, "patched")
    prover.simulate(patched)
    prover.index(patched)
    patched_matches = prover.sweep(new, patched)
    base_roots = patched.roots(args.ignore)
    roots = []
    cone_patch = Patch(new, args.prefix)
    cone_patch.cells = patch.cells
    cone_patch.inverters = patch.inverters
    find_patched = reference_to(patched, patched_matches)
    for root, net in sorted(new.roots(args.ignore).items()):
        if root not in base_roots:
            sys.exit(f"eco_patch: {root} has no counterpart in the routed netlist")
        if patched_matches.get(net) == (patched.resolve(base_roots[root]), False) or \
                prover.equal(new, net, patched, base_roots[root]):
            continue
        roots.append((root, cone_patch.reference(net, find_patched)))
    print(f"eco_patch: {len(roots)} pins differ after the moves and get their cones copied")

    clocks = [root for root, _ in roots if root[0] == "pin" and root[2] in CLOCK_PINS]
    if clocks:
        sys.exit(f"eco_patch: the change reaches clock pins: {clocks[:10]}")

    with open(args.out, "w") as out:
        out.write("# Generated by tools/eco_patch.py; do not edit\n")
        out.write(f"# routed {args.routed}, base {args.base_ref}, new {args.new_ref}\n")
        out.write(f"# {len(patch.cells)} new cells, {len(moves)} load moves, {len(roots)} rewired pins\n")
        out.write("set eco_cells {\n")
        for name, (master, pins) in sorted(patch.cells.items()):
            flat = []
            for pin, reference in pins:
                flat += [pin, reference]
            out.write("  " + tcl([args.prefix + name, master, flat]) + "\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for net, reference in moves:
            out.write("  " + tcl([routed_reference(routed, net), reference]) + "\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for root, reference in roots:
            out.write("  " + tcl([list(root), reference]) + "\n")
        out.write("}\n")

    print(f"eco_patch: routed {len(routed.cells)} cells, base {len(base.cells)}, new {len(new.cells)}")
    print(f"eco_patch: {len(patch.cells)} new cells, {len(moves)} load moves, {len(roots)} rewired pins "
          f"({prover.proofs} proofs, {prover.undecided} undecided)")
    for root, _ in roots:
        print("eco_patch: rewired", " ".join(root[1:]))
    if prover.undecided:
        print("eco_patch: some proofs were undecided; their nets were copied, not reused")


if __name__ == "__main__":
    main()
