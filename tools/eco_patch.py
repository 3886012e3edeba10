#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch for a routed level
# ============================================================================
"""Write the cells and connections that take a routed netlist to a new RTL.

    eco_patch.py ROUTED.v BASE_REF.v NEW_REF.v OUT.tcl --points REGEX
                 --lef FILE... --liberty FILE... [--tie-low PORT...] [--ignore PATTERN...]
                 [--yosys PATH] [--delay PS] [--no-remap] [--check]

ROUTED.v is the level's routed netlist. BASE_REF.v and NEW_REF.v are the base
and the new RTL synthesized by one script, with the changed module's outputs
kept as nets (names matching REGEX) in both. Registers, clock gates and macros carry the same names in all three
netlists. Synthesis maps a level again after any change, so nets are matched
by function: random simulation proposes a routed net for each net of the new
netlist, and a SAT proof decides.

The patch works at those outputs first. Where the routed
netlist has a net equal to an output's base function, new logic takes over
all of that net's loads, so the logic behind it is kept. A pin that still
differs afterwards gets the same treatment. The new logic for a net is, in
order of preference: a routed net equal to it, one new cell on two routed
nets near the landing point (both proved), a net the patch already built,
or a copy of its cell in the new netlist with its inputs treated in turn.
Routed nets behind a moved net change function and are never used. The new
cells are then mapped again by ABC (yosys) as one block, and an inverter on
a routed net gives way to a routed net proved to be its complement.

Every run ends with a proof of the written patch as a whole: the routed
netlist with the patch applied as the layout stage applies it is proved
equal to the new netlist at every register, clock gate and macro input and
output port. --check runs only that proof on an existing OUT.tcl. The tie-low
ports (the scan enable) are held at 0 in every proof.

OUT.tcl sets eco_cells (name, master and pin references of each new cell),
eco_moves (a routed driver pin whose loads go to a new net) and eco_roots
(a pin with its new reference). A reference is {net NAME} for a new net,
{pin CELL PIN} for the output of a routed cell, {port NAME} for an input port
and {tie 0} or {tie 1}.
"""

import argparse
import fnmatch
import gzip
import itertools
import re
import subprocess
import sys
import tempfile
import time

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
            opened = set()
            order = []
            for start in sorted(set(self.driver) | self.inputs):
                stack = [(start, False)]
                while stack:
                    net, expanded = stack.pop()
                    if net in done:
                        continue
                    if expanded or self.leaf(net) is not None:
                        done.add(net)
                        opened.discard(net)
                        order.append(net)
                        continue
                    if net in opened:
                        sys.exit(f"eco_patch: combinational loop through {net} in {self.tag}")
                    opened.add(net)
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


def align_register_arrays(routed, netlist):
    """Give a reference netlist's array registers the routed names of the same bits.

    Synthesis can pack the rows of a register array into wider words in one
    netlist and not in another (address[1][133] in one, address[7][1] in the
    other, for rows of 44 bits packed four to a word). Both name a bit by word
    and offset, so each bit is known by word * word width + offset, with the
    word width taken from the highest offset. A wrong pair cannot pass the
    proof of the patch."""
    pattern = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]_reg$")

    def flat_bits(target):
        names = [n for n, (m, _) in target.cells.items() if SEQUENTIAL.match(m) and pattern.match(n)]
        widths = {}
        for name in names:
            array, word, offset = pattern.match(name).groups()
            widths[array] = max(widths.get(array, 0), int(offset) + 1)
        bits = {}
        for name in names:
            array, word, offset = pattern.match(name).groups()
            bits[(array, int(word) * widths[array] + int(offset))] = name
        return bits

    routed_bits = flat_bits(routed)
    rename = {}
    for key, name in flat_bits(netlist).items():
        if key in routed_bits and routed_bits[key] != name:
            rename[name] = routed_bits[key]
    if rename:
        print(f"eco_patch: {len(rename)} array registers of {netlist.tag} take the routed names of their bits")
        netlist.rename(rename)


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
        y = -self.variable(b) if inverted else self.variable(b)
        return self.decide(self.variable(a), y, ("miter", a, b, inverted))

    def decide(self, x, y, key):
        """Proof that literals x and y are equal, kept as a lemma when it holds."""
        miter = self.variable(key)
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

    def equal_gate(self, netlist, net, master, operands):
        """True only when the proof shows the net equal to a cell of the
        given master on the operands, each (pin, netlist, net, inverted)."""
        target = self.item(netlist, net)
        items = [self.item(n, o) for _, n, o, _ in operands]
        values = {pin: ~self.values[i] if inverted else self.values[i]
                  for (pin, _, _, inverted), i in zip(operands, items)}
        output = eval(self.functions[master]["Y"], {"v": values})
        if output.tobytes() != self.values[target].tobytes():
            return False
        self.encode(netlist, net)
        for _, operand_netlist, operand, _ in operands:
            self.encode(operand_netlist, operand)
        key = ("gate", master, tuple((pin, i, inverted) for (pin, _, _, inverted), i in zip(operands, items)))
        gate = self.variable(key)
        if key not in self.encoded:
            self.encoded.add(key)
            pins = [pin for pin, _, _, _ in operands]
            literals = [-self.variable(i) if inverted else self.variable(i)
                        for (_, _, _, inverted), i in zip(operands, items)]
            for row, value in enumerate(self.table(master, "Y", pins)):
                clause = [-l if (row >> k) & 1 else l for k, l in enumerate(literals)]
                clause.append(gate if value else -gate)
                self.solver.add_clause(clause)
        return self.decide(self.variable(target), gate, ("miter", target, key))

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
                    for load, _ in sorted(target.loads.get(current, ())):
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

GATES = {
    # (target inverted, operands inverted): master
    (False, False): "AND2x2_ASAP7_75t_L",
    (False, True): "NOR2x1_ASAP7_75t_L",
    (True, False): "NAND2x1_ASAP7_75t_L",
    (True, True): "OR2x2_ASAP7_75t_L",
}
XOR_GATES = {False: "XOR2x2_ASAP7_75t_L", True: "XNOR2x2_ASAP7_75t_L"}


class Divisors:
    """Nets near a patch point that a new net may be built from.

    Each entry is a net of some netlist with the reference that reads it in
    the patch. A new net is taken from one entry or built as one two-input
    cell on two entries, with an inverter where the polarity needs one. The
    candidates come from simulation, and only a proved one is kept."""

    def __init__(self, prover, words, capacity=4096):
        self.prover = prover
        self.matrix = numpy.zeros((capacity, words), dtype=numpy.uint64)
        self.entries = []
        self.rows = {}
        self.hash = {}

    def add(self, netlist, net, reference):
        item = self.prover.item(netlist, net)
        if item in self.rows or len(self.entries) == len(self.matrix):
            return
        self.rows[item] = len(self.entries)
        self.matrix[len(self.entries)] = self.prover.values[item]
        self.hash.setdefault(self.prover.values[item].tobytes(), []).append(len(self.entries))
        self.entries.append((netlist, net, reference))

    def fanin(self, netlist, net, reference_of, limit=4000):
        """Every net behind one net, nearest first."""
        queue = [netlist.resolve(net)]
        seen = set(queue)
        while queue and len(self.entries) < limit:
            current = queue.pop(0)
            reference = reference_of(current)
            if reference is not None:
                self.add(netlist, current, reference)
            if netlist.leaf(current) is not None or current not in netlist.driver:
                continue
            for _, input_net in netlist.inputs_of(netlist.driver[current][0]):
                if input_net not in seen:
                    seen.add(input_net)
                    queue.append(input_net)

    def rewrite(self, patch, netlist, net, tries=16):
        """A reference for the net from the entries, adding at most two
        cells, or None."""
        prover = self.prover
        target = prover.values[prover.item(netlist, net)]
        count = len(self.entries)
        matrix = self.matrix[:count]
        if count < 2:
            return None
        proofs = 0

        # Nets that random patterns rarely set (wide compares) give no useful
        # candidates, so only an equal entry is tried for them
        ones = sum(bin(int(word)).count("1") for word in target)
        quiet = min(ones, 64 * len(target) - ones) < 32

        # One entry
        for row in numpy.nonzero(numpy.all(matrix == target, axis=1))[0][:tries]:
            entry_netlist, entry, reference = self.entries[row]
            if prover.equal(netlist, net, entry_netlist, entry):
                return reference
        inverted_rows = numpy.nonzero(numpy.all(matrix == ~target, axis=1))[0][:tries]
        if quiet:
            for row in inverted_rows:
                entry_netlist, entry, reference = self.entries[row]
                if prover.equal(netlist, net, entry_netlist, entry, True):
                    return patch.inverter(reference)
            return None

        # One cell on two entries
        for target_inverted in (False, True):
            wanted = ~target if target_inverted else target
            for inputs_inverted in (False, True):
                if inputs_inverted:
                    covers = numpy.all((wanted & matrix) == 0, axis=1)
                else:
                    covers = numpy.all((wanted & ~matrix) == 0, axis=1)
                rows = numpy.nonzero(covers)[0][:256]
                if len(rows) < 2:
                    continue
                chosen = ~matrix[rows] if inputs_inverted else matrix[rows]
                for first in range(len(rows) - 1):
                    hits = numpy.nonzero(numpy.all((chosen[first] & chosen[first + 1:]) == wanted, axis=1))[0]
                    for second in hits[:2]:
                        pair = (rows[first], rows[first + 1 + second])
                        found = self.build(patch, netlist, net, GATES[(target_inverted, inputs_inverted)],
                                           pair, (False, False))
                        proofs += 1
                        if found is not None:
                            return found
                        if proofs >= tries:
                            return None
        firsts = matrix[:, 0]
        for inverted in (False, True):
            wanted = ~target if inverted else target
            for row in numpy.nonzero(numpy.isin(firsts ^ wanted[0], firsts))[0][:256]:
                for second in self.rows_of(matrix[row] ^ wanted)[:1]:
                    if second <= row:
                        continue
                    found = self.build(patch, netlist, net, XOR_GATES[inverted], (row, second), (False, False))
                    proofs += 1
                    if found is not None:
                        return found
                    if proofs >= tries:
                        return None
        # An inverter on one entry, alone or with a cell
        for row in inverted_rows:
            entry_netlist, entry, reference = self.entries[row]
            if prover.equal(netlist, net, entry_netlist, entry, True):
                return patch.inverter(reference)
        for target_inverted in (False, True):
            wanted = ~target if target_inverted else target
            plain = numpy.nonzero(numpy.all((wanted & ~matrix) == 0, axis=1))[0][:128]
            complement = numpy.nonzero(numpy.all((wanted & matrix) == 0, axis=1))[0][:128]
            if not len(plain) or not len(complement):
                continue
            for first in plain:
                hits = numpy.nonzero(numpy.all((matrix[first] & ~matrix[complement]) == wanted, axis=1))[0]
                for second in hits[:1]:
                    if complement[second] == first:
                        continue
                    found = self.build(patch, netlist, net, GATES[(target_inverted, False)],
                                       (first, complement[second]), (False, True))
                    proofs += 1
                    if found is not None:
                        return found
                    if proofs >= tries:
                        return None
        return None

    def rows_of(self, value):
        return self.hash.get(value.tobytes(), [])

    def build(self, patch, netlist, net, master, rows, inverted):
        operands = []
        for pin, row, flip in zip(("A", "B"), rows, inverted):
            entry_netlist, entry, _ = self.entries[row]
            operands.append((pin, entry_netlist, entry, flip))
        if not self.prover.equal_gate(netlist, net, master, operands):
            return None
        pins = []
        for (pin, _, _, flip), row in zip(operands, rows):
            reference = self.entries[row][2]
            pins.append((pin, patch.inverter(reference) if flip else reference))
        return patch.add_cell(master, pins, net)


class Patch:
    """New cells copied from the new netlist onto a target netlist."""

    def __init__(self, new, prefix):
        self.new = new
        self.prefix = prefix
        self.cells = {}
        self.references = {}
        self.inverters = {}
        self.rewrites = 0
        self.divisors = None
        self.built = {}
        self.shared = 0

    def inverter(self, reference):
        """A new inverter on a reference, shared by every user."""
        key = repr(reference)
        if key not in self.inverters:
            name = f"inv{len(self.inverters)}"
            net = ["net", f"{self.prefix}{name}_out"]
            self.cells[name] = ("INVx1_ASAP7_75t_L", [("A", reference), ("Y", net)])
            self.inverters[key] = net
        return self.inverters[key]

    def add_cell(self, master, pins, net):
        """A cell built for a new net, driving that net's patch name."""
        self.rewrites += 1
        name = f"rw{len(self.cells)}"
        while name in self.cells:
            name += "_"
        output = ["net", self.prefix + self.new.resolve(net)]
        self.cells[name] = (master, pins + [("Y", output)])
        self.divisors.add(self.new, self.new.resolve(net), output)
        self.keep(self.new.resolve(net), output, self.divisors.prover)
        return output

    def keep(self, net, reference, prover):
        """Record a new net built by the patch, for reuse by equal nets."""
        self.built.setdefault(prover.values[prover.item(self.new, net)].tobytes(), []).append((net, reference))

    def equal_built(self, net, prover):
        """A net already built by the patch that equals the new net, or an
        inverter on one that equals its complement."""
        value = prover.values[prover.item(self.new, net)]
        for other, reference in self.built.get(value.tobytes(), [])[:4]:
            if prover.equal(self.new, net, self.new, other):
                return reference
        for other, reference in self.built.get((~value).tobytes(), [])[:4]:
            if prover.equal(self.new, net, self.new, other, True):
                return self.inverter(reference)
        return None

    def resolve(self, found):
        if found is not None and found[0] == "inv":
            return self.inverter(found[1])
        return found

    def reference(self, net, equal_to, divisors=None):
        """Reference of a new net. A net that no target net equals is built
        from the divisors with one cell where it can be, else its cell is
        copied and its inputs are visited in turn."""
        new = self.new
        self.divisors = divisors

        def visit(current):
            current = new.resolve(current)
            if current in self.references:
                return self.references[current]
            leaf = new.leaf(current)
            if leaf is not None and leaf[0] == "tie":
                self.references[current] = ["tie", leaf[1]]
                return self.references[current]
            found = equal_to(current)
            if found is not None and found[0] != "inv":
                self.references[current] = found
                return found
            if leaf is not None:
                if found is None:
                    sys.exit(f"eco_patch: new net {current} ({leaf}) has no equal in the routed netlist")
                self.references[current] = self.resolve(found)
                return self.references[current]
            name = new.driver[current][0]
            master, connections = new.cells[name]
            if name in self.cells:
                self.references[current] = ["net", self.prefix + current]
                return self.references[current]
            if BUFFER.match(master):
                self.references[current] = visit(connections["A"])
                return self.references[current]
            if divisors is not None:
                shared = self.equal_built(current, divisors.prover)
                if shared is not None:
                    self.shared += 1
                    self.references[current] = shared
                    return shared

                rewritten = divisors.rewrite(self, new, current)
                if rewritten is not None:
                    self.references[current] = rewritten
                    return rewritten
            if found is not None:
                self.references[current] = self.resolve(found)
                return self.references[current]
            # Inputs first, so that every divisor is complete and no new
            # cell can read a net that is still being built
            pins = []
            for pin, net_name in sorted(connections.items()):
                if not new.is_output(master, pin):
                    pins.append((pin, visit(net_name)))
            output = ["net", self.prefix + current]
            for pin, net_name in connections.items():
                if new.is_output(master, pin):
                    pins.append((pin, ["net", self.prefix + new.resolve(net_name)]))
            self.cells[name] = (master, pins)
            self.references[current] = output
            if divisors is not None:
                divisors.add(new, current, output)
                self.keep(current, output, divisors.prover)
            return output

        result = visit(net)
        self.divisors = None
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


# ============================================================================
# Clean-up of the new cells
# ============================================================================

def drive_rank(master):
    match = re.search(r"x(p?)(\d+)_", master)
    if not match:
        return (9, master)
    value = float("0." + match.group(2)) if match.group(1) else float(match.group(2))
    return (value, master)


def cell_table(functions, master, order):
    """Truth table of a cell's output over its inputs in the given order."""
    size = 1 << len(order)
    full = (1 << size) - 1
    values = {}
    for index, pin in enumerate(order):
        mask = 0
        for row in range(size):
            if (row >> index) & 1:
                mask |= 1 << row
        values[pin] = mask
    return eval(functions[master]["Y"], {"v": values}) & full


def library_by_table(functions, suffix="_ASAP7_75t_L", largest=4):
    """Every single-output combinational cell under every order of its
    inputs, by truth table, smallest drive first."""
    found = {}
    for master in sorted(functions, key=drive_rank):
        if not master.endswith(suffix) or list(functions[master]) != ["Y"]:
            continue
        if re.match(r"^(BUF|HB|INV|TIE)", master) or re.search(r"x1p|xp", master):
            continue
        pins = sorted(set(re.findall(r"v\['(\w+)'\]", functions[master]["Y"])))
        if not pins or len(pins) > largest:
            continue
        for order in itertools.permutations(pins):
            found.setdefault((len(pins), cell_table(functions, master, order)), (master, order))
    return found


def readers(cells, moves, roots, outputs_of):
    """Names of the new cells that read each new net, None for a move or a pin."""
    found = {}
    for name, (master, pins) in cells.items():
        for pin, reference in pins:
            if reference[0] == "net" and pin not in outputs_of[master]:
                found.setdefault(reference[1], []).append(name)
    for _, reference in list(moves) + list(roots):
        if reference[0] == "net":
            found.setdefault(reference[1], []).append(None)
    return found


def single_output(master, pins, outputs_of):
    """The output net of a cell whose only output is Y, else None."""
    if set(outputs_of[master]) != {"Y"}:
        return None
    return dict(pins)["Y"][1]


def flipped_table(table, order, flipped):
    swapped = 0
    for row in range(1 << len(order)):
        source = row
        for index, pin in enumerate(order):
            if pin in flipped:
                source ^= 1 << index
        if (table >> source) & 1:
            swapped |= 1 << row
    return swapped


def absorb_inverters(cells, moves, roots, functions, outputs_of):
    """Cells that read an inverter, or feed only one, take a library cell
    with the inversion built in where one exists."""
    library = library_by_table(functions)
    changed = 0

    # Inverters at the inputs
    inverter_input = {}
    for name, (master, pins) in cells.items():
        if master.startswith("INV"):
            inverter_input[dict(pins)["Y"][1]] = dict(pins)["A"]
    for name in sorted(cells):
        master, pins = cells[name]
        output = single_output(master, pins, outputs_of)
        if master.startswith("INV") or output is None:
            continue
        inputs = [(pin, reference) for pin, reference in pins if pin != "Y"]
        flipped = {pin for pin, reference in inputs if reference[0] == "net" and reference[1] in inverter_input}
        if not flipped or len(inputs) > 4:
            continue
        order = [pin for pin, _ in inputs]
        table = flipped_table(cell_table(functions, master, order), order, flipped)
        match = library.get((len(order), table))
        if match is None:
            continue
        replacement, replacement_order = match
        sources = [inverter_input[reference[1]] if pin in flipped else reference for pin, reference in inputs]
        cells[name] = (replacement, list(zip(replacement_order, sources)) + [("Y", ["net", output])])
        changed += 1

    # Inverters at the output
    read = readers(cells, moves, roots, outputs_of)
    drivers = {}
    for name, (master, pins) in cells.items():
        output = single_output(master, pins, outputs_of)
        if output is not None:
            drivers[output] = name
    for name in sorted(cells):
        master, pins = cells[name]
        if not master.startswith("INV") or dict(pins)["A"][0] != "net":
            continue
        source = dict(pins)["A"][1]
        driver = drivers.get(source)
        if driver is None or read.get(source) != [name] or cells[driver][0].startswith("INV"):
            continue
        driver_master, driver_pins = cells[driver]
        inputs = [(pin, reference) for pin, reference in driver_pins if pin != "Y"]
        if len(inputs) > 4:
            continue
        order = [pin for pin, _ in inputs]
        table = cell_table(functions, driver_master, order) ^ ((1 << (1 << len(order))) - 1)
        match = library.get((len(order), table))
        if match is None:
            continue
        replacement, replacement_order = match
        output = dict(pins)["Y"][1]
        cells[driver] = (replacement, [(p, r) for p, (_, r) in zip(replacement_order, inputs)] +
                         [("Y", ["net", output])])
        drivers[output] = driver
        del drivers[source]
        del cells[name]
        changed += 1
    return changed


def merge_equal_cells(cells, moves, roots, outputs_of):
    """One cell for each master on the same inputs."""
    merged = 0
    while True:
        seen = {}
        rename = {}
        for name in sorted(cells):
            master, pins = cells[name]
            output = single_output(master, pins, outputs_of)
            if output is None:
                continue
            key = (master, repr(sorted((p, r) for p, r in pins if p != "Y")))
            if key in seen:
                rename[output] = seen[key][1]
                del cells[name]
            else:
                seen[key] = (name, output)
        if not rename:
            return merged
        merged += len(rename)

        def update(reference):
            if reference[0] == "net" and reference[1] in rename:
                return ["net", rename[reference[1]]]
            return reference
        for name, (master, pins) in cells.items():
            cells[name] = (master, [(p, update(r)) if p not in outputs_of[master] else (p, r) for p, r in pins])
        moves[:] = [(net, update(r)) for net, r in moves]
        roots[:] = [(root, update(r)) for root, r in roots]


def remove_unread(cells, moves, roots, outputs_of):
    removed = 0
    while True:
        read = readers(cells, moves, roots, outputs_of)
        dead = [name for name, (master, pins) in cells.items()
                if not any(r[1] in read for p, r in pins if p in outputs_of[master])]
        if not dead:
            return removed
        for name in dead:
            del cells[name]
        removed += len(dead)


def remap(cells, moves, roots, liberty, yosys, delay, prefix, outputs_of):
    """The new cells mapped again by ABC as one block, inverters and
    duplicates included. Returns the cells, moves and roots, or None."""
    names = {}
    inputs = {}
    driven = set()
    for master, pins in cells.values():
        for pin, reference in pins:
            if pin in outputs_of[master]:
                driven.add(reference[1])

    def name_of(reference):
        if reference[0] == "tie":
            return "1'b" + reference[1]
        if reference[0] == "net" and reference[1] in driven:
            return names.setdefault(reference[1], f"w{len(names)}")
        key = repr(reference)
        if key not in inputs:
            inputs[key] = (f"i{len(inputs)}", reference)
        return inputs[key][0]

    body = []
    for index, (name, (master, pins)) in enumerate(sorted(cells.items())):
        body.append(f"  {master} c{index} (" + ", ".join(f".{pin}({name_of(reference)})"
                                                      for pin, reference in pins) + ");")
    read = {r[1] for _, r in list(moves) + list(roots) if r[0] == "net" and r[1] in driven}
    ports = [names[net] for net in sorted(read)]
    wires = [names[net] for net in sorted(set(names) - read)]
    module = [f"module patch ({', '.join([i for i, _ in inputs.values()] + ports)});"]
    module += [f"  input {i};" for i, _ in inputs.values()]
    module += [f"  output {o};" for o in ports]
    module += [f"  wire {w};" for w in wires]
    module += body + ["endmodule"]

    libraries = [path for path in liberty if "_LVT_" in path and "SEQ" not in path]
    with tempfile.TemporaryDirectory() as folder:
        with open(f"{folder}/patch.v", "w") as out:
            out.write("\n".join(module) + "\n")
        script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
        script += [f"read_verilog {folder}/patch.v", "hierarchy -top patch", "flatten", "opt -purge",
                   f"abc -D {delay} " + " ".join(f"-liberty {path}" for path in libraries) +
                   " -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*",
                   "opt_clean -purge", "setundef -zero", "splitnets", f"write_verilog -noattr {folder}/mapped.v"]
        with open(f"{folder}/remap.ys", "w") as out:
            out.write("\n".join(script) + "\n")
        try:
            result = subprocess.run([yosys, "-q", "-s", f"{folder}/remap.ys"], capture_output=True, text=True)
        except OSError as error:
            print(f"eco_patch: remap skipped, {yosys} did not run ({error})")
            return None
        if result.returncode != 0:
            print(f"eco_patch: remap skipped, yosys failed: {result.stderr.strip()[-300:]}")
            return None
        mapped = Netlist(f"{folder}/mapped.v", outputs_of, "mapped")

    # Names back to references
    by_input = {name: reference for name, reference in inputs.values()}
    by_port = {names[net]: net for net in read}

    def reference_of(net):
        net = mapped.resolve(net)
        if net in ("1'b0", "1'b1"):
            return ["tie", net[-1]]
        if net in by_input:
            return by_input[net]
        if net in by_port:
            return ["net", by_port[net]]
        return ["net", f"{prefix}m{net.strip('_')}"]

    # An output port driven through an assign keeps its driver's name
    for port in by_port:
        source = mapped.resolve(port)
        if source != port and source in mapped.driver and source not in by_port:
            by_port[source] = by_port[port]
    remapped = {}
    for index, (name, (master, pins)) in enumerate(sorted(mapped.cells.items())):
        remapped[f"m{index}"] = (master, [(pin, reference_of(net)) for pin, net in sorted(pins.items())])

    def update(reference):
        if reference[0] == "net" and reference[1] in read:
            return reference_of(names[reference[1]])
        return reference
    return remapped, [(net, update(r)) for net, r in moves], [(root, update(r)) for root, r in roots]


# ============================================================================
# Patch file and its proof
# ============================================================================

def tcl_lists(text):
    """The nested brace lists of a patch file, words as strings."""
    stack = [[]]
    word = ""
    for character in text:
        if character == "{":
            stack.append([])
        elif character == "}":
            if word:
                stack[-1].append(word)
                word = ""
            done = stack.pop()
            stack[-1].append(done[0] if len(done) == 1 and isinstance(done[0], str) else done)
        elif character.isspace():
            if word:
                stack[-1].append(word)
                word = ""
        else:
            word += character
    return stack[0]


def read_patch(path):
    sections = {}
    name = None
    for line in open(path):
        match = re.match(r"^set (eco_\w+) \{$", line)
        if match:
            name = match.group(1)
            sections[name] = []
        elif line.startswith("}"):
            name = None
        elif name and line.strip():
            sections[name].append(tcl_lists(line)[0])
    cells = {}
    for name, master, flat in sections.get("eco_cells", []):
        cells[name] = (master, [(flat[i], flat[i + 1]) for i in range(0, len(flat), 2)])
    moves = [tuple(move) for move in sections.get("eco_moves", [])]
    roots = [(tuple(pin), reference) for pin, reference in sections.get("eco_roots", [])]
    return cells, moves, roots


def apply_patch(routed, cells, moves, roots, tag):
    """The routed netlist as the layout stage leaves it: new cells made and
    connected, the loads of each moved net taken over in the order given
    (new cells keep what they read), then each pin rewired."""
    connections = {name: (master, {p: routed.resolve(n) for p, n in pins.items()})
                   for name, (master, pins) in routed.cells.items()}
    assigns = dict(routed.assigns)

    def net_of(reference):
        if reference[0] == "net":
            return reference[1]
        if reference[0] == "tie":
            return "1'b" + reference[1]
        if reference[0] == "port":
            return reference[1]
        if reference[0] == "pin":
            return connections[reference[1]][1][reference[2]]
        sys.exit(f"eco_patch: unknown reference {reference}")

    for name, (master, pins) in cells.items():
        if name in connections:
            sys.exit(f"eco_patch: new cell {name} exists in the routed netlist")
        connections[name] = (master, {})
    for name, (master, pins) in cells.items():
        connections[name] = (master, {pin: net_of(reference) for pin, reference in pins})
    new_cells = set(cells)
    loads = {}
    for name, (master, pins) in connections.items():
        if name in new_cells:
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] not in routed.outputs_of[master]:
                loads.setdefault(net, set()).add((name, pin))
    for driver, reference in moves:
        old = net_of(driver)
        target = net_of(reference)
        for name, pin in sorted(loads.pop(old, ())):
            connections[name][1][pin] = target
            loads.setdefault(target, set()).add((name, pin))
        for port in routed.outputs:
            if assigns.get(port, port) == old:
                assigns[port] = target
    for root, reference in roots:
        if root[0] == "pin":
            connections[root[1]][1][root[2]] = net_of(reference)
        else:
            assigns[root[1]] = net_of(reference)

    result = Netlist.__new__(Netlist)
    result.tag = tag
    result.outputs_of = routed.outputs_of
    result.tie_low = routed.tie_low
    result.inputs = set(routed.inputs)
    result.outputs = set(routed.outputs)
    result.assigns = assigns
    result.cells = connections
    result.index()
    return result


def combinational_loop(netlist):
    """A net on a loop of combinational cells, else None."""
    state = {}
    for start in sorted(netlist.driver):
        if start in state:
            continue
        stack = [(start, iter(()), False)]
        while stack:
            net, inputs, entered = stack.pop()
            if not entered:
                if state.get(net) == "done":
                    continue
                if state.get(net) == "open":
                    return net
                state[net] = "open"
                if netlist.leaf(net) is not None or net not in netlist.driver:
                    state[net] = "done"
                    continue
                inputs = iter([n for _, n in netlist.inputs_of(netlist.driver[net][0])])
            following = next(inputs, None)
            if following is None:
                state[net] = "done"
                continue
            stack.append((net, inputs, True))
            if state.get(following) == "open":
                return following
            if state.get(following) != "done":
                stack.append((following, iter(()), False))
    return None


def check_patch(path, routed, new, functions, ignore, words, conflicts):
    """Proof of the patched routed netlist against the new netlist at every
    register, clock gate and macro input and output port. Returns the
    number of pins not proved equal."""
    cells, moves, roots = read_patch(path)
    for name, (master, _) in cells.items():
        if master not in functions:
            sys.exit(f"eco_patch: check: no Liberty function for {master} ({name})")
    patched = apply_patch(routed, cells, moves, roots, "checked")
    drivers = {}
    for name, (master, pins) in patched.cells.items():
        for pin, net in pins.items():
            if patched.is_output(master, pin):
                drivers.setdefault(net, []).append(name)
    shorted = sorted(net for net, names in drivers.items() if len(names) > 1)
    if shorted:
        print(f"eco_patch: check: {len(shorted)} nets with more than one driver, first {shorted[0]}")
        return 1
    loop = combinational_loop(patched)
    if loop is not None:
        print(f"eco_patch: check: combinational loop through {loop}")
        return 1

    # Base cells that nothing reads any more, which the layout stage removes
    unread = 0
    ports = {patched.resolve(port) for port in patched.outputs}
    alive = {name for name, (master, _) in patched.cells.items()
             if name not in cells and not SEQUENTIAL.match(master) and not TIE_CELL.match(master)
             and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)}
    loads = {net: set(names) for net, names in patched.loads.items()}
    changed = True
    while changed:
        changed = False
        for name in sorted(alive):
            master, pins = patched.cells[name]
            outputs = [net for pin, net in pins.items() if patched.is_output(master, pin)]
            if any(loads.get(net) or net in ports for net in outputs):
                continue
            alive.discard(name)
            unread += 1
            changed = True
            for pin, net in pins.items():
                if not patched.is_output(master, pin) and net in loads:
                    loads[net].discard((name, pin))
    prover = Prover(functions, words, conflicts)
    prover.simulate(new)
    prover.simulate(patched)
    prover.index(patched)
    matches = prover.sweep(new, patched)
    patched_roots = patched.roots(ignore)
    proved = 0
    differ = []
    for root, net in sorted(new.roots(ignore).items()):
        if root not in patched_roots:
            differ.append(root)
            continue
        if matches.get(net) == (patched.resolve(patched_roots[root]), False) or \
                prover.equal(new, net, patched, patched_roots[root]):
            proved += 1
        else:
            differ.append(root)
    print(f"eco_patch: check of {path}: {len(cells)} new cells, {len(moves)} load moves, {len(roots)} rewired pins, "
          f"{unread} base cells left unread")
    print(f"eco_patch: check: {proved} of {proved + len(differ)} pins proved equal to the new netlist, "
          f"{len(differ)} not ({prover.proofs} proofs, {prover.undecided} undecided)")
    for root in differ[:20]:
        print("eco_patch: check: differs at", " ".join(root[1:]))
    return len(differ)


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
    parser.add_argument("--check", action="store_true", help="only prove the patch in OUT.tcl")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--delay", type=int, default=1111, help="ABC delay target of the remap, ps")
    parser.add_argument("--no-remap", action="store_true")
    args = parser.parse_args()
    started = time.time()

    outputs = read_pin_directions(args.lef)
    functions = read_functions(args.liberty)
    routed = Netlist(args.routed, outputs, "routed", args.tie_low)
    base = Netlist(args.base_ref, outputs, "base", args.tie_low)
    new = Netlist(args.new_ref, outputs, "new", args.tie_low)
    for netlist in (routed, base, new):
        for name, (master, _) in netlist.cells.items():
            if not SEQUENTIAL.match(master) and not TIE_CELL.match(master) and master not in functions:
                sys.exit(f"eco_patch: no Liberty function for {master} ({name})")
    align_register_arrays(routed, base)
    align_register_arrays(routed, new)
    pair_state_cells(routed, base)
    pair_state_cells(routed, new)
    if args.check:
        sys.exit(1 if check_patch(args.out, routed, new, functions, args.ignore, args.words, args.conflicts) else 0)

    def target_reference(target, net):
        net = target.resolve(net)
        leaf = target.leaf(net)
        if leaf is not None and leaf[0] == "tie":
            return ["tie", leaf[1]]
        if net in target.inputs:
            return ["port", net]
        if net not in target.driver:
            return None
        name, pin = target.driver[net]
        if name.startswith(args.prefix):
            return ["net", net]
        return ["pin", name, pin]

    def divisors_at(target, nets, usable=lambda net: True):
        """Nets behind the given target nets, for building new nets from."""
        divisors = Divisors(prover, args.words)
        for net in nets:
            divisors.fanin(target, net, lambda n: target_reference(target, n) if usable(n) else None)
        return divisors

    prover = Prover(functions, args.words, args.conflicts)
    for netlist in (routed, base, new):
        prover.simulate(netlist)
    prover.index(routed)

    def reference_to(target, matches, usable=lambda net: True):
        true_matches = {}

        def find(net):
            net = new.resolve(net)
            found = matches.get(net)
            if found is None:
                return None
            found, inverted = found

            # A net of the same polarity saves an inverter
            if inverted:
                if net not in true_matches:
                    true_matches[net] = None
                    for candidate, flipped in prover.candidates(new, net, target)[:8]:
                        if not flipped and usable(candidate) and prover.equal(new, net, target, candidate):
                            true_matches[net] = candidate
                            break
                if true_matches[net] is not None:
                    found, inverted = true_matches[net], False
            reference = target_reference(target, found)
            return ["inv", reference] if inverted else reference
        return find

    # Every net of the new reference against the routed netlist
    routed_matches = prover.sweep(new, routed)
    find_new = reference_to(routed, routed_matches)
    print(f"eco_patch: {len(routed_matches)} of {len(new.order())} new nets equal routed nets ({time.time() - started:.0f} s)")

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
    landings = []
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
        landings.append((net, points))
        moves += [(routed.resolve(point), None) for point, _ in points]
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
        points = [(point, inverted) for point, inverted in prover.candidates(virtual, net, routed)
                  if routed.resolve(point) not in moved_nets and prover.equal(virtual, net, routed, point, inverted)]
        if not points:
            # Every routed equal already takes new logic, so its readers
            # are looked at in turn
            open_nets.add(net)
            continue
        landings.append((net, points))
        for point, inverted in points:
            moves.append((routed.resolve(point), None))
            moved_nets.add(routed.resolve(point))
            later += 1
    print(f"eco_patch: {len(affected)} nets behind the points, {later} routed nets among them moved to new logic")

    # New logic at every landing. A routed net behind a moved one changes
    # function once the loads move, so it is neither a divisor nor an equal.
    changing = set()
    stack = [net for net, _ in moves]
    while stack:
        for load, _ in routed.loads.get(stack.pop(), ()):
            master, connections = routed.cells[load]
            if SEQUENTIAL.match(master):
                continue
            for pin, output in connections.items():
                output = routed.resolve(output)
                if routed.is_output(master, pin) and output not in changing:
                    changing.add(output)
                    stack.append(output)
    steady = {net: found for net, found in routed_matches.items() if routed.resolve(found[0]) not in changing}
    find_steady = reference_to(routed, steady, lambda n: routed.resolve(n) not in changing)
    moves = []
    for net, points in landings:
        divisors = divisors_at(routed, [p for p, _ in points], lambda n: routed.resolve(n) not in changing)
        reference = patch.reference(net, find_steady, divisors)
        for point, inverted in points:
            moves.append((routed.resolve(point), patch.inverter(reference) if inverted else reference))
    print(f"eco_patch: {len(changing)} routed nets change behind the moves", flush=True)
    print(f"eco_patch: {len(patch.cells)} new cells for the points ({time.time() - started:.0f} s)", flush=True)

    # Proof of the patched netlist at every pin; a pin that differs gets its cone
    patched = apply_patch(routed, {args.prefix + name: cell for name, cell in patch.cells.items()},
                          [(routed_reference(routed, net), reference) for net, reference in moves], [], "patched")
    prover.simulate(patched)
    prover.index(patched)
    patched_matches = prover.sweep(new, patched)
    base_roots = patched.roots(args.ignore)
    roots = []
    differing = []
    cone_patch = patch
    find_patched = reference_to(patched, patched_matches)
    for root, net in sorted(new.roots(args.ignore).items()):
        if root not in base_roots:
            sys.exit(f"eco_patch: {root} has no counterpart in the routed netlist")
        if patched_matches.get(net) == (patched.resolve(base_roots[root]), False) or \
                prover.equal(new, net, patched, base_roots[root]):
            continue
        differing.append((root, net))
    print(f"eco_patch: {len(differing)} pins differ after the moves ({time.time() - started:.0f} s)", flush=True)
    for root, net in differing:
        roots.append((root, cone_patch.reference(net, find_patched, divisors_at(patched, [base_roots[root]]))))
    print(f"eco_patch: {len(roots)} pins differ after the moves and get their cones copied ({time.time() - started:.0f} s)", flush=True)

    clocks = [root for root, _ in roots if root[0] == "pin" and root[2] in CLOCK_PINS]
    if clocks:
        sys.exit(f"eco_patch: the change reaches clock pins: {clocks[:10]}")
    print(f"eco_patch: {len(patch.cells)} new cells, {patch.rewrites} of them built from divisors, "
          f"{patch.shared} nets taken from equal new logic")

    kinds = {"copied": 0, "built from divisors": 0, "inverters": 0}
    for name, (master, _) in patch.cells.items():
        kinds["inverters" if master.startswith("INV") else "built from divisors" if name.startswith("rw") else "copied"] += 1
    print("eco_patch: new cells by kind: " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))

    # Clean-up
    moves = [(net, reference) for net, reference in moves]
    absorbed = absorb_inverters(patch.cells, moves, roots, functions, outputs)
    merged = merge_equal_cells(patch.cells, moves, roots, outputs)
    removed = remove_unread(patch.cells, moves, roots, outputs)
    print(f"eco_patch: {absorbed} inverters absorbed, {merged} equal cells merged, {removed} unread cells removed")
    if not args.no_remap:
        before = len(patch.cells)
        result = remap(patch.cells, moves, roots, args.liberty, args.yosys, args.delay, args.prefix, outputs)
        if result is not None:
            patch.cells, moves, roots = result
            print(f"eco_patch: new cells mapped again by ABC, {before} to {len(patch.cells)}")

    # An inverter on a routed net gives way to a routed net that is its
    # complement, unless that net changes or loses its loads
    moved_from = {net for net, _ in moves}
    replaced = {}
    for name, (master, pins) in sorted(patch.cells.items()):
        source = dict(pins).get("A")
        if not master.startswith("INV") or source[0] != "pin":
            continue
        net = routed.resolve(routed.cells[source[1]][1][source[2]])
        for candidate, inverted in prover.candidates(routed, net, routed)[:8]:
            candidate = routed.resolve(candidate)
            if inverted and candidate not in changing and candidate not in moved_from and \
                    prover.equal(routed, net, routed, candidate, True):
                replaced[dict(pins)["Y"][1]] = target_reference(routed, candidate)
                break

    def update(reference):
        return replaced.get(reference[1], reference) if reference[0] == "net" else reference
    for name, (master, pins) in patch.cells.items():
        patch.cells[name] = (master, [(pin, reference if pin in outputs[master] else update(reference))
                                      for pin, reference in pins])
    moves = [(net, update(reference)) for net, reference in moves]
    roots = [(root, update(reference)) for root, reference in roots]
    removed = remove_unread(patch.cells, moves, roots, outputs)
    print(f"eco_patch: {len(replaced)} inverters replaced by routed nets, {removed} cells removed")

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

    # Proof of the written patch as a whole
    if check_patch(args.out, routed, new, functions, args.ignore, args.words, args.conflicts):
        sys.exit("eco_patch: the patched netlist differs from the new netlist")


if __name__ == "__main__":
    main()
