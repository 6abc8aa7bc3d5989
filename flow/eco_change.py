#!/usr/bin/env python3
# =============================================================================
# eco_change.py    Logic change between the base layout's netlist and a
#                  reference netlist synthesized from the changed RTL
# =============================================================================
"""Write the functional ECO as a readable netlist change.

Both netlists are simulated on the same random values at their cut points:
ports, register and latch outputs (paired by instance name) and macro
outputs. A register, macro input or output port of the reference whose next
state differs from the base's, or that the base lacks, is an endpoint of the
change. Each endpoint's cone is copied from the reference, back to the cut
points or to base nets that carry the same values (nets that are nearly
constant on the random values are never taken over, since such a match
proves little). Random values can miss a difference that only a rare input
shows, so every register whose reference cone reads a new register, and
every base net taken over, is also proved equal or different by a SAT
solver on the same cut points. Base registers that the reference lacks,
and whose outputs then feed only their own logic and the scan path, are
removed, and the scan path is joined across them. Base cells that then
drive nothing are removed. The whole change is proved once more by
equivalence checking of the final netlist.

The change file lists, one line each:
  register NAME MASTER PIN=NET ... clock_like=REGISTER   new scan register
  add      NAME MASTER PIN=NET ...                       new cell
  connect  INSTANCE PIN NET was=NET                      existing pin, new net
  remove   NAME MASTER                                   cell that drives nothing, or
                                                         register that the reference lacks
"""

import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

from pysat.solvers import Minisat22

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# A net whose ones or zeros are fewer than this share of the values is not
# taken over from the base.
ENTROPY_FLOOR = 0.02

PROLOGUE = "sky130_fd_sc_hd__"

# Inactive levels of asynchronous register controls
INACTIVE_LEVELS = {"RESET_B": 1, "SET_B": 1}


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.state = None        # (next_state, clear, preset, clocked_on) of a flip-flop
        self.latch = False
        self.clock_gate = False
        self.area = 0.0


def parse_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        i = start
        while depth:
            j = text.find("}", i)
            k = text.find("{", i)
            if k != -1 and k < j:
                depth += 1
                i = k + 1
            else:
                depth -= 1
                i = j + 1
        body = text[start:i]
        cell = cells.setdefault(name, Cell(name))
        area = re.search(r'\n\s*area\s*:\s*([0-9.]+)', body)
        if area:
            cell.area = float(area.group(1))
        if "clock_gating_integrated_cell" in body:
            cell.clock_gate = True
        if re.search(r'\n\s*latch\s*\(', body):
            cell.latch = True
        ff = re.search(r'\n\s*ff\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)
        if ff:
            attrs = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', ff.group(1)))
            cell.state = (attrs.get("next_state"), attrs.get("clear"), attrs.get("preset"),
                          attrs.get("clocked_on"))
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
            pin_name = pin.group(1)
            rest = body[pin.end():]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
            if direction:
                cell.direction[pin_name] = direction.group(1)
            head = rest[:rest.find("timing") if "timing" in rest[:4000] else 4000]
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', head)
            if function and cell.direction.get(pin_name) == "output":
                cell.function[pin_name] = function.group(1)
        for bus in re.finditer(r'\n\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
            rest = body[bus.end():bus.end() + 3000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
            width = re.search(r'bus_type\s*:\s*"?(\w+)"?', rest)
            if direction:
                cell.direction[bus.group(1) + "[*]"] = direction.group(1)
    return cells


def pin_direction(cell, pin):
    if pin in cell.direction:
        return cell.direction[pin]
    base = re.sub(r"\[\d+\]$", "[*]", pin)
    return cell.direction.get(base)


# Boolean expressions of Liberty: ! ' & * | + ^, juxtaposition is AND
def compile_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'&*|+^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError("unparsed Liberty expression: %s" % text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    a = evaluate(tree[1], values)
    b = evaluate(tree[2], values)
    if kind == "and":
        return a & b
    if kind == "or":
        return a | b
    return a ^ b


def expression_pins(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] in ("not",):
        expression_pins(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        expression_pins(tree[1], found)
        expression_pins(tree[2], found)
    return found


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.constants = {}


def unescape(name):
    """Names as the layout database keeps them: an escaped identifier's
    brackets are part of its name and stay escaped, a bus bit's are not."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def expand_port(declaration):
    words = declaration.split()
    match = re.match(r"\[(\d+):(\d+)\]", words[0]) if words else None
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        names = [unescape(w) for w in " ".join(words[1:]).split(",")]
        return ["%s[%d]" % (n, b) for n in names for b in range(high, low - 1, -1)]
    return [unescape(w) for w in " ".join(words).split(",")]


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        depth = 0
        item = ""
        for ch in text[1:-1]:
            if ch == "," and depth == 0:
                parts.append(item)
                item = ""
            else:
                item += ch
        parts.append(item)
        return [unescape(p) for p in parts]
    return [unescape(text)]


def read_netlist(path, cells):
    netlist = Netlist()
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statements = []
    current = ""
    for line in body.splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        current += " " + line.strip()
        if current.rstrip().endswith(";"):
            statements.append(current.strip())
            current = ""
    for statement in statements:
        head = statement.split()[0]
        if head in ("input", "output"):
            names = expand_port(statement[len(head):].rstrip(";"))
            (netlist.inputs if head == "input" else netlist.outputs).extend(names)
            continue
        if head in ("wire", "inout"):
            continue
        if head == "assign":
            left, right = statement[6:].rstrip(";").split("=")
            left, right = unescape(left), unescape(right)
            if right in ("1'b0", "1'b1", "1'h0", "1'h1"):
                netlist.constants[left] = 1 if right.endswith("1") else 0
                netlist.driver[left] = ("const", right)
            else:
                instance = Instance("assign_" + left, "assign")
                instance.pins = {"A": right, "X": left}
                netlist.instances[instance.name] = instance
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;$", statement, re.S)
        if not match:
            raise ValueError("unparsed netlist statement in %s: %s" % (path, statement[:120]))
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        instance = Instance(name, master)
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = split_connection(net) if net.strip() else []
            if len(nets) == 1:
                instance.pins[pin] = nets[0]
            else:
                for index, bit in enumerate(nets):
                    instance.pins["%s[%d]" % (pin, len(nets) - 1 - index)] = bit
        netlist.instances[name] = instance
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        for pin, net in instance.pins.items():
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                continue
            if instance.master == "assign":
                direction = "output" if pin == "X" else "input"
            else:
                if cell is None:
                    raise ValueError("no Liberty cell %s for %s" % (instance.master, instance.name))
                direction = pin_direction(cell, pin)
                if direction is None:
                    raise ValueError("no direction for %s/%s (%s)" % (instance.name, pin, instance.master))
            if direction == "output":
                netlist.driver[net] = (instance.name, pin)
            else:
                netlist.loads[net].append((instance.name, pin))
    for port in netlist.inputs:
        netlist.driver[port] = ("port", port)
    return netlist


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def register_key(name):
    """Registers pair by their name up to the synthesis suffix."""
    return name.split("$")[0]


def is_sequential(cell):
    return cell is not None and (cell.state is not None or cell.latch or cell.clock_gate)


def is_macro(cell):
    return cell is not None and not cell.function and cell.state is None and not cell.latch \
        and not cell.clock_gate and any(d == "output" for d in cell.direction.values())


class Simulation:
    def __init__(self, netlist, cells, cut_values, held):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.cut_values = cut_values
        self.held = held
        self.compiled = {}

    def cut(self, key):
        if key not in self.cut_values:
            self.cut_values[key] = random.getrandbits(WIDTH)
        return self.cut_values[key]

    def value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "const":
                self.values[current] = MASK if driver[1].endswith("1") else 0
                stack.pop()
                continue
            if driver[0] == "port":
                port = driver[1]
                self.values[current] = self.held[port] if port in self.held else self.cut(("port", port))
                stack.pop()
                continue
            instance = self.netlist.instances[driver[0]]
            pin = driver[1]
            cell = self.cells.get(instance.master)
            if instance.master == "assign":
                inputs = [instance.pins["A"]]
            elif is_sequential(cell) or is_macro(cell) or pin not in cell.function:
                key = register_key(instance.name)
                if cell is not None and cell.state is not None and pin in ("Q_N",):
                    self.values[current] = MASK ^ self.cut(("q", key))
                elif cell is not None and (cell.state is not None or cell.latch):
                    self.values[current] = self.cut(("q", key))
                else:
                    self.values[current] = self.cut(("pin", instance.name, pin))
                stack.pop()
                continue
            else:
                tree = self.tree(instance.master, pin)
                inputs = [instance.pins[p] for p in sorted(expression_pins(tree, set())) if p in instance.pins]
            missing = [n for n in inputs if n not in self.values and n not in ("1'b0", "1'b1", "1'h0", "1'h1")]
            if missing:
                stack.extend(missing)
                continue
            if instance.master == "assign":
                self.values[current] = self.value(instance.pins["A"])
            else:
                tree = self.tree(instance.master, pin)
                pin_values = {p: self.value(instance.pins[p]) for p in sorted(expression_pins(tree, set()))}
                self.values[current] = evaluate(tree, pin_values)
            stack.pop()
        return self.values[net]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_expression(self.cells[master].function[pin])
        return self.compiled[key]

    def register_state(self, instance):
        """Next state, clear and preset of a flip-flop as values."""
        cell = self.cells[instance.master]
        next_state, clear, preset, _ = cell.state
        values = {}
        tree = compile_expression(next_state)
        for p in sorted(expression_pins(tree, set())):
            if p in instance.pins:
                values[p] = self.value(instance.pins[p])
            else:
                values[p] = self.cut(("q", register_key(instance.name)))
        result = [evaluate(tree, values)]
        for expression in (clear, preset):
            if expression:
                tree = compile_expression(expression)
                result.append(evaluate(tree, {p: self.value(instance.pins[p]) for p in sorted(expression_pins(tree, set()))}))
            else:
                result.append(0)
        return result


def entropy_ok(value):
    ones = bin(value).count("1")
    return ENTROPY_FLOOR * WIDTH <= ones <= (1 - ENTROPY_FLOOR) * WIDTH


# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
class Prover:
    """Both netlists in one SAT instance over shared cut points."""

    def __init__(self, cells, held):
        self.cells = cells
        self.held = held
        self.solver = Minisat22()
        self.top = 1
        self.solver.add_clause([1])          # variable 1 is true
        self.cut_vars = {}
        self.lits = {}
        self.tables = {}

    def new(self):
        self.top += 1
        return self.top

    def cut(self, key):
        if key not in self.cut_vars:
            self.cut_vars[key] = self.new()
        return self.cut_vars[key]

    def table(self, master, pin):
        key = (master, pin)
        if key not in self.tables:
            tree = compile_expression(self.cells[master].function[pin])
            inputs = sorted(expression_pins(tree, set()))
            rows = []
            for combo in itertools.product((0, 1), repeat=len(inputs)):
                values = {p: (MASK if bit else 0) for p, bit in zip(inputs, combo)}
                rows.append((combo, evaluate(tree, values) & 1))
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def gate(self, kind, a, b=None):
        out = self.new()
        add = self.solver.add_clause
        if kind == "not":
            return -a
        if kind == "and":
            add([-out, a]); add([-out, b]); add([out, -a, -b])
        elif kind == "or":
            add([out, -a]); add([out, -b]); add([-out, a, b])
        else:
            add([-out, a, b]); add([-out, -a, -b]); add([out, -a, b]); add([out, a, -b])
        return out

    def expression(self, tree, pin_lit):
        kind = tree[0]
        if kind == "pin":
            return pin_lit(tree[1])
        if kind == "const":
            return 1 if tree[1] else -1
        if kind == "not":
            return -self.expression(tree[1], pin_lit)
        return self.gate(kind, self.expression(tree[1], pin_lit), self.expression(tree[2], pin_lit))

    def lit(self, tag, netlist, net):
        if net in ("1'b0", "1'h0"):
            return -1
        if net in ("1'b1", "1'h1"):
            return 1
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.lits:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.lits[key] = -1
                stack.pop()
                continue
            if driver[0] == "const":
                self.lits[key] = 1 if driver[1].endswith("1") else -1
                stack.pop()
                continue
            if driver[0] == "port":
                port = driver[1]
                if port in self.held:
                    self.lits[key] = 1 if self.held[port] else -1
                else:
                    self.lits[key] = self.cut(("port", port))
                stack.pop()
                continue
            instance = netlist.instances[driver[0]]
            pin = driver[1]
            cell = self.cells.get(instance.master)
            if instance.master == "assign":
                source = instance.pins["A"]
                if (tag, source) not in self.lits:
                    stack.append(source)
                    continue
                self.lits[key] = self.lits[(tag, source)]
                stack.pop()
                continue
            if is_sequential(cell) or is_macro(cell) or pin not in cell.function:
                register = register_key(instance.name)
                if cell is not None and cell.state is not None and pin == "Q_N":
                    self.lits[key] = -self.cut(("q", register))
                elif cell is not None and (cell.state is not None or cell.latch):
                    self.lits[key] = self.cut(("q", register))
                else:
                    self.lits[key] = self.cut(("pin", instance.name, pin))
                stack.pop()
                continue
            inputs, rows = self.table(instance.master, pin)
            nets = [instance.pins[p] for p in inputs]
            missing = [n for n in nets if (tag, n) not in self.lits and n not in ("1'b0", "1'b1", "1'h0", "1'h1")]
            if missing:
                stack.extend(missing)
                continue
            lits = [self.lit_known(tag, n) for n in nets]
            out = self.new()
            for combo, value in rows:
                clause = [(-l if bit else l) for l, bit in zip(lits, combo)]
                clause.append(out if value else -out)
                self.solver.add_clause(clause)
            self.lits[key] = out
            stack.pop()
        return self.lits[(tag, net)]

    def lit_known(self, tag, net):
        if net in ("1'b0", "1'h0"):
            return -1
        if net in ("1'b1", "1'h1"):
            return 1
        return self.lits[(tag, net)]

    def register_state(self, tag, netlist, instance):
        cell = self.cells[instance.master]
        next_state, clear, preset, _ = cell.state
        result = []
        for expression in (next_state, clear, preset):
            if not expression:
                result.append(-1)
                continue
            tree = compile_expression(expression)

            def pin_lit(p):
                if p in instance.pins:
                    return self.lit(tag, netlist, instance.pins[p])
                return self.cut(("q", register_key(instance.name)))
            result.append(self.expression(tree, pin_lit))
        return result

    def equal(self, a, b):
        if a == b:
            return True
        miter = self.new()
        self.solver.add_clause([-miter, a, b])
        self.solver.add_clause([-miter, -a, -b])
        return not self.solver.solve(assumptions=[miter])


def tainted_by(netlist, cells, sources):
    """Sequential cells whose inputs a combinational path from the sources reaches."""
    reached = set()
    seen = set(sources)
    pending = list(sources)
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, ()):
            instance = netlist.instances[name]
            cell = cells.get(instance.master)
            if instance.master != "assign" and (cell is None or is_sequential(cell) or is_macro(cell)
                                                 or not cell.function):
                reached.add(name)
                continue
            for out_pin, out_net in instance.pins.items():
                if (instance.master == "assign" and out_pin == "X") or \
                        (instance.master != "assign" and pin_direction(cell, out_pin) == "output"):
                    if out_net not in seen:
                        seen.add(out_net)
                        pending.append(out_net)
    return reached


# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------
def read_positions(def_path):
    positions = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    positions[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--base-def", required=True, help="DEF of the base layout, for places")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in the functional mode")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    random.seed(args.seed)
    cells = {}
    for lib in args.lib:
        parse_liberty(lib, cells)
    base = read_netlist(args.base, cells)
    reference = read_netlist(args.reference, cells)
    positions = read_positions(args.base_def)
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = MASK if level == "1" else 0

    cut_values = {}
    base_sim = Simulation(base, cells, cut_values, held)
    ref_sim = Simulation(reference, cells, cut_values, held)

    base_registers = {}
    for instance in base.instances.values():
        cell = cells.get(instance.master)
        if cell is not None and cell.state is not None:
            base_registers[register_key(instance.name)] = instance

    # Registers that read a new register: the change can reach only these
    prover = Prover(cells, held)
    proofs = [0, 0, 0]      # endpoint proofs, take-overs proved, take-overs refused
    new_outputs = []
    for instance in reference.instances.values():
        cell = cells.get(instance.master)
        if cell is not None and cell.state is not None and register_key(instance.name) not in base_registers:
            new_outputs += [n for p, n in instance.pins.items() if pin_direction(cell, p) == "output"]
    tainted = tainted_by(reference, cells, new_outputs)

    # Endpoints: registers, macro inputs, clock gate enables, output ports
    endpoints = []      # (kind, reference instance or port, base instance or port)
    new_registers = []
    for instance in reference.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            continue
        if cell.state is not None:
            key = register_key(instance.name)
            twin = base_registers.get(key)
            if twin is None:
                new_registers.append(instance)
                continue
            if ref_sim.register_state(instance) != base_sim.register_state(twin):
                endpoints.append(("register", instance, twin))
            elif instance.name in tainted:
                proved = [prover.equal(a, b) for a, b in zip(prover.register_state("ref", reference, instance),
                                                          prover.register_state("base", base, twin))]
                proofs[0] += 1
                if not all(proved):
                    endpoints.append(("register", instance, twin))
        elif is_macro(cell) or cell.clock_gate or cell.latch:
            twin = base.instances.get(instance.name)
            if twin is None:
                raise SystemExit("eco_change: %s of the reference has no twin in the base" % instance.name)
            for pin, net in instance.pins.items():
                if pin_direction(cell, pin) != "input" or pin in ("CLK", "clk0", "clk1", "GATE_N"):
                    continue
                if cell.clock_gate and pin != "GATE":
                    continue
                if ref_sim.value(net) != base_sim.value(twin.pins.get(pin, "")):
                    endpoints.append(("pin", instance, twin, pin))
                elif instance.name in tainted:
                    proofs[0] += 1
                    if not prover.equal(prover.lit("ref", reference, net), prover.lit("base", base, twin.pins[pin])):
                        endpoints.append(("pin", instance, twin, pin))
    for port in reference.outputs:
        if port.startswith("scan_out"):
            continue
        if ref_sim.value(port) != base_sim.value(port):
            endpoints.append(("port", port))

    # Base nets by value, for taking over
    by_value = defaultdict(list)
    for net in list(base.driver):
        by_value[base_sim.value(net)].append(net)

    changed_registers = [e for e in endpoints if e[0] == "register"]
    anchor_names = [e[2].name for e in changed_registers] + \
        [base_registers[register_key(r.name)].name for r in []]
    anchors = [positions[n] for n in anchor_names if n in positions]
    if not anchors:
        for instance in new_registers:
            prefix = instance.name.split(".")[0]
            anchors += [positions[n] for n in positions if n.startswith(prefix + ".")][:50]
    centre = (sum(a[0] for a in anchors) / max(1, len(anchors)), sum(a[1] for a in anchors) / max(1, len(anchors)))

    def distance(net):
        driver = base.driver.get(net)
        if driver is None or driver[0] in ("port", "const"):
            return 1e12
        place = positions.get(driver[0])
        if place is None:
            return 1e12
        return abs(place[0] - centre[0]) + abs(place[1] - centre[1])

    lines = []
    added = {}          # reference net -> base or new net
    new_cells = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return "eco_%s_%d" % (kind, counter[0])

    new_register_nets = {}
    for instance in new_registers:
        for pin, net in instance.pins.items():
            if pin_direction(cells[instance.master], pin) == "output":
                new_register_nets[net] = (instance, pin)

    def need(net):
        """A base or new net that carries the reference net's values."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return net
        if net in added:
            return added[net]
        driver = reference.driver.get(net)
        if driver is None:
            raise SystemExit("eco_change: reference net %s has no driver" % net)
        if driver[0] == "port":
            added[net] = net
            return net
        if driver[0] == "const":
            added[net] = driver[1]
            return driver[1]
        if net in new_register_nets:
            # a new register's output keeps the reference's name, by which
            # equivalence checking pairs registers
            instance, pin = new_register_nets[net]
            if net in base.driver or net in base.loads:
                raise SystemExit("eco_change: the base has a net %s already" % net)
            added[net] = net
            return net
        instance = reference.instances[driver[0]]
        cell = cells.get(instance.master)
        if cell is not None and (cell.state is not None or cell.latch or is_macro(cell) or cell.clock_gate):
            twin = base.instances.get(instance.name) or base_registers.get(register_key(instance.name))
            if twin is None or driver[1] not in twin.pins:
                raise SystemExit("eco_change: no base twin for %s/%s" % (instance.name, driver[1]))
            added[net] = twin.pins[driver[1]]
            return added[net]
        value = ref_sim.value(net)
        # Nets that are nearly constant on the random values match many
        # others, so fewer of them are tried.
        tries = 4 if entropy_ok(value) else 2
        candidates = by_value.get(value)
        if candidates:
            ref_lit = prover.lit("ref", reference, net)
            for candidate in sorted(candidates, key=lambda n: (distance(n), n))[:tries]:
                if prover.equal(ref_lit, prover.lit("base", base, candidate)):
                    proofs[1] += 1
                    added[net] = candidate
                    return candidate
                proofs[2] += 1
        # the complement of a base net, through an inverter of the change
        candidates = by_value.get(MASK ^ value)
        if candidates and reference.driver[net][0] in reference.instances \
                and reference.instances[reference.driver[net][0]].master != PROLOGUE + "inv_1":
            ref_lit = prover.lit("ref", reference, net)
            for candidate in sorted(candidates, key=lambda n: (distance(n), n))[:tries]:
                if prover.equal(-ref_lit, prover.lit("base", base, candidate)):
                    proofs[1] += 1
                    name = new_name("cell")
                    out_net = "eco_net_%d" % counter[0]
                    added[net] = out_net
                    new_cells.append((name, PROLOGUE + "inv_1", {"A": candidate, "Y": out_net}))
                    return out_net
                proofs[2] += 1
        # copy the driver
        if instance.master == "assign":
            raise SystemExit("eco_change: an assignment in the reference's cone: %s" % net)
        name = new_name("cell")
        index = counter[0]
        out_net = "eco_net_%d" % index
        added[net] = out_net
        connections = {}
        for pin, pin_net in sorted(instance.pins.items()):
            if pin_direction(cell, pin) == "output":
                if pin == driver[1]:
                    connections[pin] = out_net
                else:
                    # a second output drives a net of its own
                    connections[pin] = "eco_net_%d_%s" % (index, pin)
                    added.setdefault(pin_net, connections[pin])
            else:
                connections[pin] = need_net(pin_net)
        new_cells.append((name, instance.master, connections))
        return out_net

    tie_nets = {}

    def tie(level):
        """A net held at a level by a tie cell of the change's own."""
        if level not in tie_nets:
            name = new_name("tie")
            tie_nets[level] = "eco_net_%d" % counter[0]
            pin = "HI" if level else "LO"
            new_cells.append((name, "sky130_fd_sc_hd__conb_1", {pin: tie_nets[level]}))
        return tie_nets[level]

    def need_net(net):
        result = need(net)
        if result in ("1'b0", "1'h0"):
            return tie(0)
        if result in ("1'b1", "1'h1"):
            return tie(1)
        return result

    def same_function(ref_net, base_net):
        """A pin keeps its net only if both nets carry one function: the
        random values can miss a difference that a rare input shows."""
        if ref_sim.value(ref_net) != base_sim.value(base_net):
            return False
        proofs[0] += 1
        return prover.equal(prover.lit("ref", reference, ref_net), prover.lit("base", base, base_net))

    reconnects = []
    for endpoint in endpoints:
        if endpoint[0] == "register":
            _, instance, twin = endpoint
            cell_ref = cells[instance.master]
            cell_base = cells[twin.master]
            for pin, net in sorted(instance.pins.items()):
                if pin_direction(cell_ref, pin) != "input" or pin == "CLK":
                    continue
                if pin not in twin.pins:
                    raise SystemExit("eco_change: %s takes pin %s that base %s (%s) lacks"
                                     % (instance.name, pin, twin.name, twin.master))
                if not same_function(net, twin.pins[pin]):
                    reconnects.append((twin.name, pin, need_net(net), twin.pins[pin]))
            for pin in sorted(twin.pins):
                if pin_direction(cell_base, pin) != "input" or pin in instance.pins or pin in ("SCD", "SCE", "CLK"):
                    continue
                # A register that loses its asynchronous reset or set keeps its
                # cell, with that pin tied inactive
                if pin not in INACTIVE_LEVELS:
                    raise SystemExit("eco_change: base %s has pin %s that the reference's %s lacks"
                                     % (twin.name, pin, instance.master))
                reconnects.append((twin.name, pin, tie(INACTIVE_LEVELS[pin]), twin.pins[pin]))
        elif endpoint[0] == "pin":
            _, instance, twin, pin = endpoint
            reconnects.append((twin.name, pin, need_net(instance.pins[pin]), twin.pins[pin]))
        else:
            port = endpoint[1]
            raise SystemExit("eco_change: output port %s changes; not handled" % port)

    register_lines = []
    for instance in sorted(new_registers, key=lambda i: i.name):
        cell = cells[instance.master]
        twin_master = re.sub(r"^(%s)(e?df)" % PROLOGUE, r"\1s\2", instance.master)
        if twin_master not in cells:
            raise SystemExit("eco_change: no scan twin %s" % twin_master)
        connections = {}
        for pin, net in sorted(instance.pins.items()):
            if pin == "CLK":
                continue
            connections[pin] = need_net(net)
        # clock: a base register of the same module on the same reference clock
        clock_net = instance.pins["CLK"]
        module = instance.name.rsplit(".", 1)[0]
        siblings = [r for r in reference.instances.values()
                    if cells.get(r.master) is not None and cells[r.master].state is not None
                    and r.pins.get("CLK") == clock_net and register_key(r.name) in base_registers]
        if not siblings:
            raise SystemExit("eco_change: no base register shares the clock of %s" % instance.name)
        siblings.sort(key=lambda r: (r.name.rsplit(".", 1)[0] != module, r.name))
        sibling = base_registers[register_key(siblings[0].name)].name
        register_lines.append("register %s %s %s clock_like=%s" % (
            instance.name, twin_master, " ".join("%s=%s" % kv for kv in sorted(connections.items())), sibling))

    # Base registers that the reference no longer has, and whose outputs
    # feed only logic that goes with them and the scan path: they go, and
    # the scan path is joined across them
    reference_keys = {register_key(i.name) for i in reference.instances.values()
                      if cells.get(i.master) is not None and cells[i.master].state is not None}
    moved_pins = {(inst_name, pin) for inst_name, pin, _, _ in reconnects}

    def scan_path(instance_name, pin, depth=0):
        """A load that carries only scan data: a scan input, a lockup
        latch, or a buffer of the scan links that feeds only such loads."""
        instance = base.instances[instance_name]
        cell = cells.get(instance.master)
        if pin == "SCD" or (instance_name.startswith("scan_lockup_") and pin == "D"):
            return True
        if cell is None or depth > 8 or list(cell.function.values()) != [pin]:
            return False
        output = [n for p, n in instance.pins.items() if pin_direction(cell, p) == "output"][0]
        return all(scan_path(i, p, depth + 1) for i, p in base.loads.get(output, []))

    dead = {}
    for name, instance in base.instances.items():
        cell = cells.get(instance.master)
        if cell is None or cell.state is None or "SCD" not in instance.pins \
                or register_key(name) in reference_keys or name in (e[2].name for e in endpoints if e[0] == "register"):
            continue
        if base.driver.get(instance.pins.get("D"), ("const",))[0] in ("const", "port"):
            continue
        dead[name] = instance

    def scan_source(instance):
        """The net that brings the scan data of a register that goes."""
        net = instance.pins["SCD"]
        while base.driver.get(net, ("",))[0] in dead:
            net = dead[base.driver[net][0]].pins["SCD"]
        return net

    for name, instance in sorted(dead.items()):
        q_net = instance.pins["Q"]
        for load, pin in base.loads.get(q_net, []):
            if load not in dead and (load, pin) not in moved_pins and scan_path(load, pin):
                reconnects.append((load, pin, scan_source(instance), q_net))

    # Base cells left without loads
    removed_pins = defaultdict(int)
    for inst_name, pin, new_net, old_net in reconnects:
        removed_pins[old_net] += 1
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    used_by_change = set()
    for _, _, connections in new_cells:
        used_by_change.update(connections.values())
    for line in register_lines:
        used_by_change.update(part.split("=", 1)[1] for part in line.split()[3:] if "=" in part)
    used_by_change.update(r[2] for r in reconnects)
    removed = []
    seen = set()
    for name, instance in sorted(dead.items()):
        removed.append(instance)
        seen.add(name)
        for pin, pin_net in instance.pins.items():
            if pin_direction(cells[instance.master], pin) == "input":
                removed_pins[pin_net] += 1
    pending = list(removed_pins)
    while pending:
        net = pending.pop()
        load_count[net] = load_count.get(net, 0) - removed_pins.pop(net, 0)
        if load_count[net] > 0 or net in used_by_change or net in base.outputs:
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] in ("port", "const") or driver[0] in seen:
            continue
        instance = base.instances[driver[0]]
        cell = cells.get(instance.master)
        if cell is None or is_sequential(cell) or is_macro(cell) or not cell.function:
            continue
        outputs = [n for p, n in instance.pins.items() if pin_direction(cell, p) == "output"]
        if any(load_count.get(n, 0) > 0 or n in used_by_change for n in outputs if n != net):
            continue
        seen.add(instance.name)
        removed.append(instance)
        for pin, pin_net in instance.pins.items():
            if pin_direction(cell, pin) == "input":
                removed_pins[pin_net] += 1
                pending.append(pin_net)

    # Every other load of a removed register goes with it
    removed_names = {i.name for i in removed}
    for name, instance in sorted(dead.items()):
        for load, pin in base.loads.get(instance.pins["Q"], []):
            if load not in removed_names and (load, pin) not in moved_pins \
                    and not any(r[0] == load and r[1] == pin for r in reconnects):
                raise SystemExit("eco_change: %s, which the reference lacks, still drives %s/%s"
                                 % (name, load, pin))

    area_added = sum(cells[m].area for _, m, _ in new_cells) + \
        sum(cells[line.split()[2]].area for line in register_lines)
    area_removed = sum(cells[i.master].area for i in removed)
    with open(args.out, "w") as out:
        out.write("# Functional ECO: netlist change from the base layout to the reference netlist\n")
        out.write("# generated by flow/eco_change.py; do not edit\n")
        out.write("# endpoints %d (registers %d, pins %d), new registers %d\n" % (
            len(endpoints), len(changed_registers), len([e for e in endpoints if e[0] == "pin"]), len(new_registers)))
        out.write("# cells added %d (registers %d), cells removed %d, pins reconnected %d\n" % (
            len(new_cells) + len(register_lines), len(register_lines), len(removed), len(reconnects)))
        out.write("# cell area added %.1f um2, removed %.1f um2\n" % (area_added, area_removed))
        out.write("# proofs: %d registers and pins reading new registers, %d base nets taken over, %d refused\n"
                  % tuple(proofs))
        for endpoint in endpoints:
            if endpoint[0] == "register":
                out.write("# changed register %s\n" % endpoint[2].name)
            elif endpoint[0] == "pin":
                out.write("# changed pin %s/%s\n" % (endpoint[2].name, endpoint[3]))
        for line in register_lines:
            out.write(line + "\n")
        for name, master, connections in new_cells:
            out.write("add %s %s %s\n" % (name, master, " ".join("%s=%s" % kv for kv in sorted(connections.items()))))
        for inst_name, pin, new_net, old_net in reconnects:
            out.write("connect %s %s %s was=%s\n" % (inst_name, pin, new_net, old_net))
        for instance in sorted(removed, key=lambda i: i.name):
            out.write("remove %s %s\n" % (instance.name, instance.master))
    print("eco_change: %d endpoints, %d new registers, %d cells added, %d removed, %d pins reconnected, "
          "%.1f um2 added, %.1f um2 removed" % (len(endpoints), len(register_lines), len(new_cells) + len(register_lines),
                                                 len(removed), len(reconnects), area_added, area_removed))


if __name__ == "__main__":
    main()
