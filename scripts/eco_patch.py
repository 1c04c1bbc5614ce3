#!/usr/bin/env python3
# Functional ECO patch from two netlists

"""Find the logic that a functional change needs in a routed netlist.

The routed netlist (the released layout's) and the netlist synthesized from the changed RTL are
simulated side by side on the same random values of their ports, register states and macro
outputs, in the functional mode. Every net gets a signature, its values over all patterns. A
register, clock-gate enable, macro input or output port whose input differs between the two is a
changed point. The changed point's new input is then built from the synthesized netlist's gates,
back to the nearest nets whose signature the routed netlist already has, so that the patch reuses
the routed logic wherever it computes the same function. Registers that only the new netlist
has become new flip-flops. Routed gates that no longer drive anything are removed.

The signatures only propose. A SAT solver proves each routed net before the patch takes it as a
stand-in for a synthesized one, and at the end proves every point of the patched netlist equal to
the synthesized netlist, with registers, macro outputs and ports as shared free variables and
scan_en held at 0, as sign-off's equivalence check does. Points that the simulation saw unchanged
but the solver refutes give their counterexamples to the simulation as patterns, before the patch
is searched. A point that still differs at the end is rebuilt from the synthesized gates and proved
again, and the script fails if any point stays unproved.
"""

import argparse
import gzip
import time
import heapq
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
TRUST = 24
# Conflicts that the solver may spend on one proof; an undecided proof counts as a difference
CONFLICTS = 20000
CONFLICTS_AGAIN = 2000000
# Stand-ins tried for one synthesized net, in order of rank, and counterexamples kept as patterns
CANDIDATES = 8
COUNTEREXAMPLES = 1024
TRIAL_BUDGET = 30000
LEVEL_SLACK = 1

# Ways to join an old net a and a new net b with one gate, and the cells that do it
FORMS = {
    "same": lambda a, b, mask: b,
    "or": lambda a, b, mask: a | b,
    "and": lambda a, b, mask: a & b,
    "or_not": lambda a, b, mask: a | (~b & mask),
    "and_not": lambda a, b, mask: a & ~b & mask,
}
JOIN_CELLS = {"or": "OR2x2_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R", "not": "INVx1_ASAP7_75t_R"}


# Liberty functions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Expression:
    """A Liberty function, compiled to bitwise operations on Python integers."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.inputs = []
        self.code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.function = eval(f"lambda v, M: {self.code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            term = f"(~{self.parse_unary()} & M)"
        else:
            term = self.parse_atom()
        while self.peek() == "'":
            self.take()
            term = f"(~{term} & M)"
        return term

    def parse_atom(self):
        token = self.take()
        if token == "(":
            term = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token!r}")
        if token not in self.inputs:
            self.inputs.append(token)
        return f"v[{token!r}]"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.state = None
        self.bus_outputs = set()
        self.bus_inputs = set()

    @property
    def macro(self):
        return bool(self.bus_outputs) or any(function is None for function in self.outputs.values())

    @property
    def kind(self):
        if self.sequential:
            return "register"
        if self.clock_gate:
            return "clock_gate"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            if name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = Cell(name)
            cell.sequential = re.search(r"\b(ff|latch|ff_bank)\s*\(", body) is not None
            cell.clock_gate = "clock_gating_integrated_cell" in body
            state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if state:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", state.group(3))
                cell.state = (state.group(1), state.group(2), next_state.group(1) if next_state else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus.group(2))
                if direction and direction.group(1) == "output":
                    cell.bus_outputs.add(bus.group(1))
                elif direction and direction.group(1) == "input":
                    cell.bus_inputs.add(bus.group(1))
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_number, pin in enumerate(pins):
                pin_end = pins[pin_number + 1].start() if pin_number + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                # The pin's own attributes come ahead of its timing and power groups
                head = pin_body.split("{", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


# Netlists

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.read(path)

    @staticmethod
    def name_of(token):
        """The layout database's name: an escaped identifier keeps its brackets escaped."""
        token = token.strip()
        if token.startswith("\\"):
            return re.sub(r"([\[\]])", r"\\\1", token[1:].strip())
        return token

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = self.split(text)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire"):
                continue
            if keyword in ("input", "output"):
                bits = self.declared_bits(words[1])
                (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[self.net_of(left)] = self.net_of(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"cannot read statement {statement[:80]!r}")
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
                net = pin.group(2).strip()
                if net.startswith("{"):
                    # A bus: its bits, most significant first, each on a pin of its own
                    if not net.endswith("}"):
                        raise ValueError(f"cannot read the bus {net[:80]!r}")
                    bits = re.findall(r"\\\S+|[^,\s{}]+", net[1:-1])
                    if any("'" in bit and bit not in ("1'b0", "1'h0", "1'b1", "1'h1") for bit in bits):
                        raise ValueError(f"cannot read a constant of several bits in {net[:80]!r}")
                    for position, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = self.net_of(bit)
                    continue
                pins[pin.group(1)] = self.net_of(net) if net else None
            self.instances[self.name_of(name)] = (master, pins)

    @staticmethod
    def split(text):
        statements = []
        current = []
        escaped = False
        for character in text:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
                continue
            if character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        return statements

    def net_of(self, token):
        token = token.strip()
        if token in ("1'b0", "1'h0"):
            return "<0>"
        if token in ("1'b1", "1'h1"):
            return "<1>"
        return self.name_of(token)

    @staticmethod
    def declared_bits(text):
        text = text.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            names = [Netlist.name_of(n) for n in match.group(3).split(",")]
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]
        return [Netlist.name_of(n) for n in text.split(",")]


class Design:
    """A netlist with its drivers, loads and signatures."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in cell.outputs or pin.split("[")[0] in cell.bus_outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.outputs:
            self.loads[self.resolve(port)].append(("<port>", port))
        self.unknown = unknown

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 8:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def master(self, name):
        return self.netlist.instances[name][0]

    def pins(self, name):
        return self.netlist.instances[name][1]

    def simulate(self, free, held):
        mask = (1 << PATTERNS) - 1
        values = {"<0>": 0, "<1>": mask}
        clock_nets = set()
        for port in self.netlist.inputs:
            values[port] = held.get(port, free.value(("port", port)))
        # Registers, clock gates and macros start the cones
        pending = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            if cell.sequential:
                # The state is the value captured from D, in the functional mode
                if not cell.state or cell.state[2] is None:
                    raise RuntimeError(f"{master} has no readable next state")
                captured = free.value(("state", name))
                variables = {pin: 0 for pin in cell.inputs}
                variables["D"] = captured
                first = Expression(cell.state[2]).function(variables, mask)
                variables = {cell.state[0]: first, cell.state[1]: ~first & mask}
                for pin, function in cell.outputs.items():
                    net = pins.get(pin)
                    if net is None:
                        continue
                    values[self.resolve(net)] = Expression(function).function(variables, mask)
            elif cell.clock_gate:
                for pin in cell.outputs:
                    if pins.get(pin):
                        clock_nets.add(self.resolve(pins[pin]))
            elif cell.macro:
                for pin, net in pins.items():
                    if net and (pin in cell.outputs or pin.split("[")[0] in cell.bus_outputs):
                        values[self.resolve(net)] = free.value(("macro", name, pin))
            elif cell.outputs:
                pending[name] = cell
        clock_nets.add(self.resolve("clk"))
        clock_nets.add(self.resolve("pclk"))
        # Evaluate the gates in order of their inputs
        compiled = {}
        order = self.order(pending)
        self.gates = pending
        self.topo = {name: index for index, name in enumerate(order)}
        self.compiled = compiled
        for name in order:
            cell = pending[name]
            pins = self.pins(name)
            inputs = {}
            clock = False
            for pin in cell.inputs:
                net = pins.get(pin)
                net = self.resolve(net) if net else "<0>"
                if net in clock_nets:
                    clock = True
                inputs[pin] = values.get(net, 0)
            for pin, function in cell.outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                net = self.resolve(net)
                if clock:
                    clock_nets.add(net)
                    continue
                key = (cell.name, pin)
                if key not in compiled:
                    compiled[key] = Expression(function).function
                values[net] = compiled[key](inputs, mask)
        # Count gate levels from the registers, ports and macros, to prefer early nets
        levels = {}
        for name in order:
            cell = pending[name]
            pins = self.pins(name)
            level = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                if net:
                    level = max(level, levels.get(self.resolve(net), 0))
            for pin in cell.outputs:
                if pins.get(pin):
                    levels[self.resolve(pins[pin])] = level + 1
        self.levels = levels
        for net in clock_nets:
            values.pop(net, None)
        self.values = values
        self.clock_nets = clock_nets

    def order(self, pending):
        indegree = {}
        users = defaultdict(list)
        for name, cell in pending.items():
            count = 0
            for pin in cell.inputs:
                net = self.pins(name).get(pin)
                if net is None:
                    continue
                source = self.driver.get(self.resolve(net))
                if source and source[0] in pending:
                    count += 1
                    users[source[0]].append(name)
            indegree[name] = count
        ready = [name for name, count in indegree.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                indegree[user] -= 1
                if indegree[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            # Walk back from a gate of the loop until a gate repeats, and name the loop
            left = {name for name, count in indegree.items() if count > 0}
            name = min(left)
            path = []
            while name not in path:
                path.append(name)
                for pin in pending[name].inputs:
                    net = self.pins(name).get(pin)
                    source = self.driver.get(self.resolve(net)) if net else None
                    if source and source[0] in left:
                        name = source[0]
                        break
            loop = path[path.index(name):]
            raise RuntimeError(f"{self.label}: combinational loop through {len(pending) - len(order)} gates, "
                               f"such as {' <- '.join(loop[:12])}")
        return order


class FreeValues:
    def __init__(self, seed):
        self.seed = seed
        self.cache = {}
        self.overrides = []

    def use_counterexamples(self, examples):
        """Put the solver's counterexamples into the first patterns; a free value that a
        counterexample leaves open keeps its random bit."""
        self.overrides = examples[:PATTERNS // 8]
        self.cache = {}

    def value(self, key):
        """Random values in four quarters: half ones, one in eight, seven in eight, and half again,
        so that wide ANDs and ORs also meet their rare values."""
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key}")
            quarter = PATTERNS // 4
            words = [generator.getrandbits(quarter) for _ in range(7)]
            mask = (1 << quarter) - 1
            parts = [words[0], words[1] & words[2] & words[3], (words[4] | words[5] | words[6]) & mask,
                     generator.getrandbits(quarter)]
            value = 0
            for index, part in enumerate(parts):
                value |= part << (index * quarter)
            for index, example in enumerate(self.overrides):
                if key in example:
                    value = value | (1 << index) if example[key] else value & ~(1 << index)
            self.cache[key] = value
        return self.cache[key]


# Proofs

def isop(lower, upper, variables, full):
    """An irredundant sum of products between two truth tables (Minato and Morreale)."""
    if lower == 0:
        return [], 0
    if upper == full:
        return [()], full
    for x in variables:
        step = 1 << x
        ones = 0
        for row in range(full.bit_length()):
            if row >> x & 1:
                ones |= 1 << row
        low0 = lower & ~ones
        low0 |= low0 << step
        low1 = lower & ones
        low1 |= low1 >> step
        up0 = upper & ~ones & full
        up0 |= up0 << step
        up1 = upper & ones
        up1 |= up1 >> step
        if low0 != low1 or up0 != up1:
            break
    else:
        return [()], full
    rest = [v for v in variables if v != x]
    cubes0, cover0 = isop(low0 & ~up1 & full, up0, rest, full)
    cubes1, cover1 = isop(low1 & ~up0 & full, up1, rest, full)
    both = (low0 & ~cover0 & full) | (low1 & ~cover1 & full)
    cubes2, cover2 = isop(both, up0 & up1, rest, full)
    cubes = [c + ((x, 0),) for c in cubes0] + [c + ((x, 1),) for c in cubes1] + cubes2
    return cubes, (cover0 & ~ones & full) | (cover1 & ones) | cover2


class Prover:
    """Combinational equivalence of nets of two designs by SAT. Register states, macro outputs and
    input ports are free variables shared by name; held ports are constants. A clock gate's output
    is a variable of its own design, so nothing behind one is ever proved equal."""

    def __init__(self, held):
        try:
            from pysat.solvers import Solver
        except ImportError:
            sys.exit("eco_patch: FAIL the SAT solver is missing: install python-sat (scripts/requirements.txt)")
        self.solver = Solver(name="cadical153")
        self.count = 1
        self.solver.add_clause([1])
        self.free = {}
        self.encoded = {}
        self.tables = {}
        self.held = held
        self.stats = defaultdict(int)
        self.example = None

    def new(self):
        self.count += 1
        return self.count

    def free_variable(self, key):
        if key not in self.free:
            self.free[key] = self.new()
        return self.free[key]

    def table(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.tables:
            expression = Expression(cell.outputs[pin])
            names = expression.inputs
            rows = 1 << len(names)
            full = (1 << rows) - 1
            values = {}
            for index, name in enumerate(names):
                values[name] = sum(1 << row for row in range(rows) if row >> index & 1)
            on = expression.function(values, full) & full
            on_cubes, _ = isop(on, on, list(range(len(names))), full)
            off_cubes, _ = isop(~on & full, ~on & full, list(range(len(names))), full)
            self.tables[key] = (names, on_cubes, off_cubes)
        return self.tables[key]

    def forget(self, label, nets):
        """Drop the encodings of nets whose logic has changed; they are encoded afresh when asked."""
        for net in nets:
            self.encoded.pop((label, net), None)

    def fanin(self, design, net):
        if net in ("<0>", "<1>"):
            return []
        source = design.driver.get(net)
        if source is None:
            return []
        name, pin = source
        master, pins = design.netlist.instances[name]
        cell = design.cells[master]
        if cell.sequential or cell.clock_gate or cell.macro or cell.outputs.get(pin) is None:
            return []
        names = self.table(cell, pin)[0]
        return [design.resolve(pins[p]) if pins.get(p) else "<0>" for p in names]

    def literal(self, design, net):
        """The solver's literal for a net, its cone encoded on first use."""
        net = design.resolve(net)
        top = (design.label, net)
        stack = [net]
        while top not in self.encoded:
            item = stack[-1]
            if (design.label, item) in self.encoded:
                stack.pop()
                continue
            missing = [n for n in self.fanin(design, item) if (design.label, n) not in self.encoded]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            self.encoded[(design.label, item)] = self.encode(design, item)
        return self.encoded[top]

    def encode(self, design, net):
        if net in ("<0>", "<1>"):
            return 1 if net == "<1>" else -1
        source = design.driver.get(net)
        if source is None:
            if net in design.netlist.inputs:
                if net in self.held:
                    return 1 if self.held[net] else -1
                return self.free_variable(("port", net))
            return -1
        name, pin = source
        master, pins = design.netlist.instances[name]
        cell = design.cells[master]
        if cell.sequential:
            # The output as a function of the state captured from D, as in the simulation
            state = self.free_variable(("state", name))
            results = []
            for captured in (0, 1):
                variables = {p: 0 for p in cell.inputs}
                variables["D"] = captured
                first = Expression(cell.state[2]).function(variables, 1) & 1
                variables = {cell.state[0]: first, cell.state[1]: 1 - first}
                results.append(Expression(cell.outputs[pin]).function(variables, 1) & 1)
            if results == [0, 1]:
                return state
            if results == [1, 0]:
                return -state
            return 1 if results[0] else -1
        if cell.clock_gate or cell.outputs.get(pin) is None and not cell.macro:
            return self.free_variable(("net", design.label, net))
        if cell.macro:
            return self.free_variable(("macro", name, pin))
        names, on_cubes, off_cubes = self.table(cell, pin)
        literals = [self.encoded[(design.label, n)] for n in self.fanin(design, net)]
        out = self.new()
        for cubes, sign in ((on_cubes, out), (off_cubes, -out)):
            for cube in cubes:
                self.solver.add_clause([sign] + [-literals[i] if value else literals[i] for i, value in cube])
        return out

    def equal(self, first, first_net, second, second_net, example=False):
        """Whether two nets are equal for every value of the free variables. With example, a
        refuted proof leaves its counterexample in self.example."""
        self.example = None
        a = self.literal(first, first_net)
        b = self.literal(second, second_net)
        if a == b:
            self.stats["proved"] += 1
            return True
        if a == -b:
            self.stats["refuted"] += 1
            return False
        selector = self.new()
        self.solver.add_clause([-selector, a, b])
        self.solver.add_clause([-selector, -a, -b])
        self.solver.conf_budget(CONFLICTS)
        result = self.solver.solve_limited(assumptions=[selector])
        if result is None:
            # Undecided: once more with a hundred times the budget
            self.stats["long"] += 1
            self.solver.conf_budget(CONFLICTS_AGAIN)
            result = self.solver.solve_limited(assumptions=[selector])
        if result is True and example:
            model = set(literal for literal in self.solver.get_model() if literal > 0)
            self.example = {key: int(variable in model) for key, variable in self.free.items()
                            if key[0] != "net"}
        self.solver.add_clause([-selector])
        if result is False:
            # Proved equal: tell the solver, which shortens later proofs through these nets
            self.solver.add_clause([-a, b])
            self.solver.add_clause([a, -b])
            self.stats["proved"] += 1
            return True
        self.stats["refuted" if result else "undecided"] += 1
        return False


def compared_points(first, second, cells):
    """Data inputs of the registers, clock gates and macros that both designs name, with nets."""
    points = []
    for name, (master, pins) in second.netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.kind == "logic" and not cell.macro or name not in first.netlist.instances:
            continue
        first_pins = first.pins(name)
        for pin in pins:
            if pin in ("CLK", "clk") or not (pin in cell.inputs or pin.split("[")[0] in cell.bus_inputs):
                continue
            if pins.get(pin) is None or first_pins.get(pin) is None:
                continue
            if second.resolve(pins[pin]) in second.clock_nets:
                continue
            points.append((name, pin))
    return points


def information(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones)


# Locations from the routed DEF

def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1)
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


# Patch

class Patch:
    """The edits to the routed design, kept in step with its signatures."""

    def __init__(self, routed, synthesized, places, prefix, targets, prover):
        self.routed = routed
        self.prover = prover
        self.synthesized = synthesized
        self.places = places
        self.prefix = prefix
        self.targets = targets
        self.cells = []
        self.nets = []
        self.connections = []
        self.moves = []
        self.flops = []
        self.built = {}
        self.count = 0
        self.new_flop_outputs = {}
        self.index()
        self.synthesized_values = set(v for v in synthesized.values.values())

    def index(self):
        """Routed nets by signature, the stand-ins' candidates."""
        self.by_value = defaultdict(set)
        for net, value in self.routed.values.items():
            if not net.startswith("<") and information(value) >= TRUST:
                self.by_value[value].add(net)

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}{kind}_{self.count}"

    def set_value(self, net, value):
        old = self.routed.values.get(net)
        if old is not None and net in self.by_value.get(old, ()):
            self.by_value[old].discard(net)
        self.routed.values[net] = value
        if information(value) >= TRUST:
            self.by_value[value].add(net)

    def candidate(self, value, near, synthesized_net=None):
        """The routed net that stands in for a synthesized one: with synthesized_net, the best-ranked
        candidate that the solver proves equal to it, or None."""
        nets = self.by_value.get(value)
        if not nets:
            return None

        # Take the twin with the fewest gate levels behind it, then one that no delay cell drives
        def rank(net):
            source = self.routed.driver.get(net)
            master = self.routed.master(source[0]) if source and source[0] in self.routed.netlist.instances else ""
            delay = 2 if master.startswith("HB") else 1 if master.startswith(("BUF", "INV")) else 0
            distance = 0
            if near and source and source[0] in self.places:
                x, y = self.places[source[0]]
                distance = abs(x - near[0]) + abs(y - near[1])
            return (self.routed.levels.get(net, 0), delay, distance, net)

        if synthesized_net is None:
            return min(nets, key=rank)
        for net in sorted(nets, key=rank)[:CANDIDATES]:
            if self.prover.equal(self.routed, net, self.synthesized, synthesized_net):
                return net
        return None

    def build(self, net, near):
        """The routed net that carries the synthesized net's function, built where it is missing."""
        net = self.synthesized.resolve(net)
        if net in ("<0>", "<1>"):
            raise RuntimeError(f"the patch needs a constant at {net}; the script adds no tie cells")
        if net in self.built:
            return self.built[net]
        value = self.synthesized.values.get(net)
        if value is None:
            raise RuntimeError(f"synthesized net {net} has no value (a clock in a data cone?)")
        source = self.synthesized.driver.get(net)
        if source and source[0] in self.new_flop_outputs:
            self.built[net] = self.new_flop_outputs[source[0]]
            return self.built[net]
        found = self.candidate(value, near, net)
        if found is not None:
            self.built[net] = found
            return found
        if source is None:
            raise RuntimeError(f"synthesized net {net} has no driver and no routed twin")
        name, pin = source
        master = self.synthesized.master(name)
        cell = self.synthesized.cells[master]
        if cell.kind != "logic":
            raise RuntimeError(f"synthesized net {net} comes from {master} {name}, which the routed design lacks")
        instance = self.fresh("cell")
        self.cells.append((instance, master, name))
        pins = {}
        for other in cell.outputs:
            other_net = self.synthesized.pins(name).get(other)
            if other_net is None:
                continue
            output = self.fresh("net")
            self.nets.append(output)
            self.connections.append((instance, other, output))
            pins[other] = output
            self.routed.driver[output] = (instance, other)
        level = 0
        for input_pin in cell.inputs:
            input_net = self.synthesized.pins(name).get(input_pin)
            if input_net is None:
                continue
            routed_net = self.build(input_net, near)
            self.connections.append((instance, input_pin, routed_net))
            pins[input_pin] = routed_net
            self.routed.loads[routed_net].append((instance, input_pin))
            level = max(level, self.routed.levels.get(routed_net, 0))
        # Offer the outputs as twins only now, so that no input of the cell can take its own output
        for other in cell.outputs:
            if other in pins:
                other_net = self.synthesized.resolve(self.synthesized.pins(name)[other])
                self.built[other_net] = pins[other]
                self.set_value(pins[other], self.synthesized.values[other_net])
                self.routed.levels[pins[other]] = level + 1
        self.enter(instance, cell, pins)
        self.routed.netlist.instances[instance] = (master, pins)
        return self.built[net]

    # Re-simulation of the routed design's fanout

    def propagate(self, start_loads, overlay, budget=None):
        """Values of the nets downstream of start_loads, with overlay in force; the points reached."""
        routed = self.routed
        heap = []
        queued = set()
        for name, _ in start_loads:
            if name in routed.topo and name not in queued:
                heapq.heappush(heap, (routed.topo[name], name))
                queued.add(name)
        reached = set()
        for name, pin in start_loads:
            if (name, pin) in self.targets:
                reached.add((name, pin))
        mask = (1 << PATTERNS) - 1
        evaluated = 0
        while heap:
            _, name = heapq.heappop(heap)
            queued.discard(name)
            evaluated += 1
            if budget is not None and evaluated > budget:
                raise OverflowError(name)
            cell = routed.gates[name]
            pins = routed.pins(name)
            inputs = {}
            for pin in cell.inputs:
                net = pins.get(pin)
                net = routed.resolve(net) if net else "<0>"
                inputs[pin] = overlay[net] if net in overlay else routed.values.get(net, 0)
            for pin, function in cell.outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                net = routed.resolve(net)
                key = (cell.name, pin)
                if key not in routed.compiled:
                    routed.compiled[key] = Expression(function).function
                value = routed.compiled[key](inputs, mask)
                if value == (overlay[net] if net in overlay else routed.values.get(net)):
                    continue
                overlay[net] = value
                for load in routed.loads.get(net, ()):
                    if load in self.targets:
                        reached.add(load)
                    if load[0] in routed.topo and load[0] not in queued:
                        heapq.heappush(heap, (routed.topo[load[0]], load[0]))
                        queued.add(load[0])
        return reached

    def point_value(self, point, overlay, moved_to=None):
        name, pin = point
        net = self.routed.resolve(self.routed.pins(name)[pin])
        return overlay[net] if net in overlay else self.routed.values.get(net)

    def trial(self, old_net, value):
        """Points fixed and broken when every load of old_net reads value instead."""
        loads = list(self.routed.loads.get(old_net, ()))
        overlay = {}
        fake = f"<trial>"
        saved = {}
        for name, pin in loads:
            saved[(name, pin)] = self.routed.pins(name)[pin]
            self.routed.pins(name)[pin] = fake
        self.routed.loads[fake] = loads
        overlay[fake] = value
        try:
            try:
                reached = self.propagate(loads, overlay, TRIAL_BUDGET)
            except OverflowError:
                return set(), {"<too wide>"}, 0
            fixed = set()
            broken = set()
            gained = 0
            for point in reached:
                if point in saved:
                    before = self.routed.values.get(self.routed.resolve(saved[point]), 0) ^ self.targets[point]
                else:
                    before = self.point_value(point, {}) ^ self.targets[point]
                after = self.point_value(point, overlay) ^ self.targets[point]
                if after & ~before:
                    broken.add(point)
                elif after == 0:
                    fixed.add(point)
                gained += bin(before).count("1") - bin(after).count("1")
        finally:
            for (name, pin), net in saved.items():
                self.routed.pins(name)[pin] = net
            del self.routed.loads[fake]
        return fixed, broken, gained

    def flip(self, old_net, point):
        """The point's value with old_net inverted, or None when the change spreads too far."""
        mask = (1 << PATTERNS) - 1
        loads = list(self.routed.loads.get(old_net, ()))
        fake = "<flip>"
        saved = {}
        for name, pin in loads:
            saved[(name, pin)] = self.routed.pins(name)[pin]
            self.routed.pins(name)[pin] = fake
        self.routed.loads[fake] = loads
        overlay = {fake: ~self.routed.values.get(old_net, 0) & mask}
        try:
            try:
                self.propagate(loads, overlay, TRIAL_BUDGET)
            except OverflowError:
                return None
            return self.point_value(point, overlay)
        finally:
            for (name, pin), net in saved.items():
                self.routed.pins(name)[pin] = net
            del self.routed.loads[fake]

    def depends_on(self, net, instances):
        """Whether any of the instances lies in the fan-in of a routed net."""
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            source = self.routed.driver.get(item)
            if not source or source[0] not in self.routed.gates:
                continue
            if source[0] in instances:
                return True
            pins = self.routed.pins(source[0])
            for pin in self.routed.gates[source[0]].inputs:
                if pins.get(pin):
                    stack.append(self.routed.resolve(pins[pin]))
        return False

    def join(self, old_net, new_net, form):
        """A gate that joins the old net and a built net, in one of FORMS."""
        mask = (1 << PATTERNS) - 1
        if form.endswith("_not"):
            inverter = self.fresh("cell")
            inverted = self.fresh("net")
            self.add_cell(inverter, JOIN_CELLS["not"], {"A": new_net, "Y": inverted})
            self.set_value(inverted, ~self.routed.values[new_net] & mask)
            self.routed.levels[inverted] = self.routed.levels.get(new_net, 0) + 1
            new_net = inverted
        gate = self.fresh("cell")
        output = self.fresh("net")
        self.add_cell(gate, JOIN_CELLS[form.split("_")[0]], {"A": old_net, "B": new_net, "Y": output})
        function = FORMS[form.split("_")[0]]
        self.set_value(output, function(self.routed.values[old_net], self.routed.values[new_net], mask))
        self.routed.levels[output] = max(self.routed.levels.get(old_net, 0), self.routed.levels.get(new_net, 0)) + 1
        return output

    def enter(self, instance, cell, pins):
        """Let re-simulation evaluate a new cell, after the drivers of its inputs."""
        order = 0
        for pin in cell.inputs:
            net = pins.get(pin)
            source = self.routed.driver.get(net) if net else None
            if source and source[0] in self.routed.topo:
                order = max(order, self.routed.topo[source[0]])
        self.routed.gates[instance] = cell
        self.routed.topo[instance] = order + 0.5

    def add_cell(self, instance, master, pins):
        """A new cell of the patch, wired by pin name; its output pin is Y."""
        self.cells.append((instance, master, ""))
        for pin, net in pins.items():
            if pin == "Y":
                self.nets.append(net)
                self.routed.driver[net] = (instance, pin)
            else:
                self.routed.loads[net].append((instance, pin))
            self.connections.append((instance, pin, net))
        self.routed.netlist.instances[instance] = (master, dict(pins))
        self.enter(instance, self.synthesized.cells[master], pins)

    def substitute(self, old_net, new_net, loads=None, grown=0):
        """Move the loads of old_net to new_net and bring the signatures up to date."""
        if loads is None:
            loads = list(self.routed.loads.get(old_net, ()))
        for name, pin in loads:
            self.moves.append((name, pin, old_net, new_net))
            self.routed.pins(name)[pin] = new_net
            self.routed.loads[new_net].append((name, pin))
        self.routed.loads[old_net] = [load for load in self.routed.loads.get(old_net, ()) if load not in loads]
        overlay = {}
        self.propagate(loads, overlay)
        for net, value in overlay.items():
            self.set_value(net, value)
            self.routed.levels[net] = self.routed.levels.get(net, 0) + grown

        # Every net behind the moved loads may have a new function: forget its encoding, and the
        # stand-ins among those nets, which are proved again when next asked for
        changed = self.fanout(name for name, _ in loads)
        self.prover.forget(self.routed.label, changed)
        for net, twin in list(self.built.items()):
            if twin in changed:
                del self.built[net]

    def proves(self, new_net, loads, still_open, synthesized_nets):
        """Whether moving loads to new_net leaves every point behind them, except those still open,
        proved equal to the synthesized netlist. The design is left as it was."""
        saved = {}
        for name, pin in loads:
            saved[(name, pin)] = self.routed.pins(name)[pin]
            self.routed.pins(name)[pin] = new_net
        changed = self.fanout(name for name, _ in loads)
        points = set(load for load in loads if load in self.targets)
        for net in changed:
            points.update(load for load in self.routed.loads.get(net, ()) if load in self.targets)
        self.prover.forget(self.routed.label, changed)
        try:
            for point in sorted(points - still_open):
                if not self.prover.equal(self.routed, self.routed.pins(point[0])[point[1]],
                                         self.synthesized, synthesized_nets[point]):
                    return point
            return None
        finally:
            for (name, pin), net in saved.items():
                self.routed.pins(name)[pin] = net
            self.prover.forget(self.routed.label, changed)

    def fanout(self, instances):
        """The nets that gates downstream of the instances drive, up to registers and macros."""
        nets = set()
        stack = list(instances)
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen or name not in self.routed.gates:
                continue
            seen.add(name)
            for pin in self.routed.gates[name].outputs:
                net = self.routed.pins(name).get(pin)
                if net is None:
                    continue
                net = self.routed.resolve(net)
                nets.add(net)
                stack.extend(load[0] for load in self.routed.loads.get(net, ()))
        return nets

    def level_of(self, net, seen):
        """Gate levels behind a synthesized net once it is built in the routed design, roughly."""
        net = self.synthesized.resolve(net)
        if net in self.built:
            return self.routed.levels.get(self.built[net], 0)
        if net in seen:
            return seen[net]
        value = self.synthesized.values.get(net)
        source = self.synthesized.driver.get(net)
        if source and source[0] in self.new_flop_outputs:
            return 0
        twin = self.candidate(value, None) if value is not None else None
        if twin is not None:
            seen[net] = self.routed.levels.get(twin, 0)
            return seen[net]
        level = 0
        if source and source[0] in self.synthesized.gates:
            for pin in self.synthesized.gates[source[0]].inputs:
                input_net = self.synthesized.pins(source[0]).get(pin)
                if input_net:
                    level = max(level, self.level_of(input_net, seen))
        seen[net] = level + 1
        return seen[net]

    def cost(self, net, seen):
        """Gates that building a synthesized net would add, roughly."""
        net = self.synthesized.resolve(net)
        if net in seen or net in self.built or self.synthesized.values.get(net) in self.by_value:
            return 0
        seen[net] = True
        source = self.synthesized.driver.get(net)
        if not source or source[0] in self.new_flop_outputs or source[0] not in self.synthesized.gates:
            return 0
        total = 1
        for pin in self.synthesized.gates[source[0]].inputs:
            input_net = self.synthesized.pins(source[0]).get(pin)
            if input_net:
                total += self.cost(input_net, seen)
        return total

    def cone(self, design, net, depth):
        found = []
        frontier = [design.resolve(net)]
        seen = set(frontier)
        for _ in range(depth):
            following = []
            for item in frontier:
                found.append(item)
                source = design.driver.get(item)
                if not source or source[0] not in design.gates:
                    continue
                for pin in design.gates[source[0]].inputs:
                    input_net = design.pins(source[0]).get(pin)
                    if input_net is None:
                        continue
                    input_net = design.resolve(input_net)
                    if input_net not in seen and input_net in design.values:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout, for places")
    parser.add_argument("--synthesized", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    # Hold only what the equivalence check holds. With test_mode held too, a reset synchronizer's output
    # and the reset that it selects look alike, and the patch may take one for the other.
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="ports held in the functional mode")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--depth", type=int, default=8, help="levels searched behind a changed point")
    parser.add_argument("--join-at", default=None,
                        help="regular expression for the synthesized nets that keep a released function apart")
    parser.add_argument("--out", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print("eco_patch: reading Liberty", flush=True)
    cells = read_liberty(arguments.liberty)
    print(f"eco_patch: {len(cells)} cells; reading the netlists", flush=True)
    routed = Design(Netlist(arguments.routed), cells, "routed")
    synthesized = Design(Netlist(arguments.synthesized), cells, "synthesized")
    for design in (routed, synthesized):
        unknown = sorted(m for m in design.unknown if not m.startswith(("fakeram", "fakeregfile", "FILLER", "DECAP", "TAPCELL")))
        if unknown:
            sys.exit(f"eco_patch: FAIL the {design.label} netlist uses cells without Liberty: {unknown[:5]}")
    mask = (1 << PATTERNS) - 1
    held = {}
    held_levels = {}
    for item in arguments.hold:
        port, level = item.split("=")
        held[port] = mask if level == "1" else 0
        held_levels[port] = 1 if level == "1" else 0
    free = FreeValues(arguments.seed)
    print("eco_patch: simulating both netlists", flush=True)
    routed.simulate(free, held)
    synthesized.simulate(free, held)
    places = read_places(arguments.def_file)

    # Points that the patterns see unchanged are proved unchanged; the counterexamples of those
    # that the solver refutes become patterns, so that the search below sees them changed
    started = time.time()
    prover = Prover(held_levels)
    examples = []
    unproved = []
    for name, pin in compared_points(routed, synthesized, cells):
        new_net = synthesized.resolve(synthesized.pins(name)[pin])
        old_net = routed.resolve(routed.pins(name)[pin])
        if synthesized.values.get(new_net) != routed.values.get(old_net):
            continue
        if not prover.equal(routed, old_net, synthesized, new_net, example=True):
            if prover.example is None:
                unproved.append((name, pin))
            elif len(examples) < COUNTEREXAMPLES:
                examples.append(prover.example)
    print(f"eco_patch: {len(examples)} points unchanged on the patterns differ in a proof, "
          f"{len(unproved)} undecided ({time.time() - started:.0f} s)", flush=True)
    if examples:
        free.use_counterexamples(examples)
        print(f"eco_patch: simulating both netlists again with {len(free.overrides)} counterexamples", flush=True)
        routed.simulate(free, held)
        synthesized.simulate(free, held)

    # Compare every point that both netlists name
    targets = {}
    synthesized_nets = {}
    changed = []
    new_flops = []
    for name, (master, pins) in synthesized.netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.kind == "logic" and not cell.macro:
            continue
        if name not in routed.netlist.instances:
            if cell.kind == "register":
                new_flops.append(name)
                continue
            sys.exit(f"eco_patch: FAIL {master} {name} is new, and only new registers are supported")
        routed_pins = routed.pins(name)
        inputs = [pin for pin in pins if pin in cell.inputs or pin.split("[")[0] in cell.bus_inputs]
        for pin in inputs:
            if pin in ("CLK", "clk"):
                continue
            net = pins.get(pin)
            old_net = routed_pins.get(pin)
            if net is None or old_net is None:
                continue
            new_value = synthesized.values.get(synthesized.resolve(net))
            old_value = routed.values.get(routed.resolve(old_net))
            if new_value is None:
                continue
            targets[(name, pin)] = new_value
            synthesized_nets[(name, pin)] = net
            if new_value != old_value:
                changed.append((name, pin))
    for port in synthesized.netlist.outputs:
        if port.startswith("scan_out"):
            continue
        if synthesized.values.get(synthesized.resolve(port)) != routed.values.get(routed.resolve(port)):
            sys.exit(f"eco_patch: FAIL output {port} changes; the script patches registers, gates and macros only")
    missing = [name for name, (master, _) in routed.netlist.instances.items()
               if cells.get(master) and cells[master].sequential and name not in synthesized.netlist.instances]
    if missing:
        sys.exit(f"eco_patch: FAIL {len(missing)} registers of the layout are gone from the new netlist, such as {missing[:3]}")
    print(f"eco_patch: {len(targets)} points compared, {len(changed)} changed, {len(new_flops)} new registers", flush=True)

    patch = Patch(routed, synthesized, places, arguments.prefix, targets, prover)
    for name in new_flops:
        master, pins = synthesized.netlist.instances[name]
        output_pin = list(synthesized.cells[master].outputs)[0]
        net = f"{arguments.prefix}{name}__{output_pin}"
        patch.nets.append(net)
        patch.new_flop_outputs[name] = net
        value = synthesized.values[synthesized.resolve(pins[output_pin])]
        routed.values[net] = value
        # The new register drives its net from now on, so that proofs read its state
        routed.netlist.instances[name] = (master, {output_pin: net})
        routed.driver[net] = (name, output_pin)

    # Replace the routed net whose loads then all meet their targets, as far upstream as one is found
    open_points = set(changed)
    substitutions = 0
    excluded = set()
    refusals = defaultdict(int)

    # Joins first: where the changed RTL keeps a released function apart on a net of its own (named
    # by --join-at), the gate that joins it to the new logic, or one of that gate's other inputs
    # joined to the routed twin by one gate, replaces the twin for all its loads at once. One join
    # there can meet every point behind it, with the new logic entering behind the released cone.
    if arguments.join_at:
        pattern = re.compile(arguments.join_at)
        kept_nets = sorted(net for net in synthesized.values if pattern.search(net))
        print(f"eco_patch: {len(kept_nets)} synthesized nets to join at", flush=True)
        for kept in kept_nets:
            kept_value = synthesized.values[kept]
            twins = sorted(patch.by_value.get(kept_value, set()) | patch.by_value.get(~kept_value & mask, set()))
            new_nets = set()
            for name, pin in synthesized.loads.get(kept, ()):
                if name not in synthesized.netlist.instances:
                    continue
                cell = synthesized.cells.get(synthesized.master(name))
                if cell is None or cell.kind != "logic" or cell.macro:
                    continue
                for other_pin, net in synthesized.pins(name).items():
                    if net is None:
                        continue
                    net = synthesized.resolve(net)
                    if net != kept and net in synthesized.values:
                        new_nets.add(net)
            # Every form is scored, cheapest join first among equal gains, since two forms can give the
            # same value with one gate or with three; the best few are proved in turn
            scored = []
            for old_net in twins:
                if not routed.loads.get(old_net):
                    continue
                old_value = routed.values.get(old_net, 0)
                for new_net in sorted(new_nets):
                    other = synthesized.values[new_net]
                    for form in FORMS:
                        value = FORMS[form](old_value, other, mask)
                        if value == old_value or (old_net, new_net, form) in excluded:
                            continue
                        # A point that is still open may lose patterns here, since it is searched later
                        fixed, broken, gained = patch.trial(old_net, value)
                        if broken - open_points or gained <= 0:
                            continue
                        extra = {"same": 0, "or": 1, "and": 1, "or_not": 2, "and_not": 2}[form]
                        scored.append(((gained, len(fixed & open_points), -patch.cost(new_net, {}) - extra, old_net, new_net, form),
                                       old_net, new_net, form, fixed))
            scored.sort(key=lambda item: item[0], reverse=True)
            if not scored:
                print(f"eco_patch: join at {kept}: no replacement of its {len(twins)} routed twins meets a point", flush=True)
                continue
            for _, old_net, new_net, form, fixed in scored[:CANDIDATES]:
                cells_before = len(patch.cells)
                loads = list(routed.loads.get(old_net, ()))
                built = patch.build(new_net, None)
                if patch.depends_on(built, set(name for name, _ in loads)):
                    print(f"eco_patch: join at {kept}: the new logic depends on the loads of {old_net}", flush=True)
                    continue
                if form != "same":
                    built = patch.join(old_net, built, form)
                failed = patch.proves(built, loads, open_points - fixed, synthesized_nets)
                if failed is not None:
                    excluded.add((old_net, new_net, form))
                    print(f"eco_patch: join at {kept}: {form} with {new_net} refuted at {failed[0]}/{failed[1]} "
                          f"behind {old_net}", flush=True)
                    continue
                grown = max(0, routed.levels.get(built, 0) - routed.levels.get(old_net, 0))
                patch.substitute(old_net, built, loads, grown)
                substitutions += 1
                still = [p for p in open_points if patch.point_value(p, {}) != targets[p]]
                print(f"eco_patch: join at {kept}: net {old_net} replaced ({form} with {new_net}, "
                      f"{len(patch.cells) - cells_before} new gates), {len(open_points) - len(still)} points met, "
                      f"{len(still)} open", flush=True)
                open_points = set(still)
                break
    while open_points:
        point = max(open_points, key=lambda item: (item[0], item[1]))
        routed_net = routed.resolve(routed.pins(point[0])[point[1]])
        synthesized_net = synthesized.resolve(synthesized_nets[point])
        old_nets = [net for net in patch.cone(routed, routed_net, arguments.depth)
                    if routed.values.get(net) not in patch.synthesized_values or net == routed_net]
        new_nets = patch.cone(synthesized, synthesized_net, arguments.depth)
        # A replacement can only correct the patterns where its value differs from the old one
        wrong = patch.point_value(point, {}) ^ targets[point]
        point_level = routed.levels.get(routed_net, 0)
        allowed_level = max(point_level, synthesized.levels.get(synthesized_net, 0)) + LEVEL_SLACK
        best = None
        trials = 0
        for old_net in old_nets:
            if not routed.loads.get(old_net):
                continue
            old_value = routed.values.get(old_net, 0)

            # Find the patterns in which the point follows this net, by flipping it
            flipped = patch.flip(old_net, point)
            if flipped is None:
                continue
            sensitive = flipped ^ patch.point_value(point, {})
            if not wrong & sensitive:
                continue

            # Try the synthesized net alone, or joined to the old net by one gate
            tried = set()
            for new_net in new_nets:
                other = synthesized.values[new_net]
                for form in FORMS:
                    value = FORMS[form](old_value, other, mask)
                    if value in tried or (value ^ old_value) & sensitive != wrong & sensitive:
                        continue
                    tried.add(value)
                    if (old_net, new_net, form) in excluded:
                        continue
                    trials += 1
                    fixed, broken, gained = patch.trial(old_net, value)
                    if broken or gained <= 0:
                        continue
                    # Keep the point within a gate level of the deeper of its released and synthesized logic
                    extra = {"same": 0, "or": 1, "and": 1, "or_not": 2, "and_not": 2}[form]
                    new_level = patch.level_of(new_net, {})
                    if form != "same":
                        new_level = max(new_level + extra - 1, routed.levels.get(old_net, 0)) + 1
                    grown = max(0, new_level - routed.levels.get(old_net, 0))
                    if point_level + grown > allowed_level:
                        continue

                    # Prefer the replacement that corrects the most patterns, then the one with the fewest gates
                    score = (gained, len(fixed & open_points), -patch.cost(new_net, {}) - extra)
                    if best is None or score > best[0]:
                        best = (score, old_net, new_net, form, fixed)
        print(f"eco_patch: {point[0]}/{point[1]}: {len(old_nets)} old and {len(new_nets)} new nets, {trials} trials", flush=True)
        # A point whose replacements the solver has refused three times is rebuilt
        if refusals[point] >= 3:
            best = None
        if best is None:
            cells_before = len(patch.cells)
            new_net = patch.build(synthesized_net, places.get(point[0]))
            old = routed.resolve(routed.pins(point[0])[point[1]])
            patch.moves.append((point[0], point[1], old, new_net))
            routed.loads[old] = [load for load in routed.loads[old] if load != point]
            routed.pins(point[0])[point[1]] = new_net
            routed.loads[new_net].append(point)
            open_points.discard(point)
            print(f"eco_patch: {point[0]}/{point[1]} rebuilt from the new netlist ({len(patch.cells) - cells_before} new gates)", flush=True)
            continue
        _, old_net, new_net, form, fixed = best
        cells_before = len(patch.cells)
        loads = list(routed.loads.get(old_net, ()))
        built = patch.build(new_net, places.get(point[0]))

        # A new net that already depends on a load of the old one would close a loop
        if patch.depends_on(built, set(name for name, _ in loads)):
            excluded.add((old_net, new_net, form))
            print(f"eco_patch: net {old_net} not replaced, the new logic depends on its loads", flush=True)
            continue
        if form != "same":
            built = patch.join(old_net, built, form)

        # The patterns chose the replacement; the solver must prove every point behind it that it
        # claims to meet or that was met before
        failed = patch.proves(built, loads, open_points - fixed, synthesized_nets)
        if failed is not None:
            excluded.add((old_net, new_net, form))
            refusals[point] += 1
            print(f"eco_patch: net {old_net} not replaced, the solver refutes {failed[0]}/{failed[1]} behind it", flush=True)
            continue
        grown = max(0, routed.levels.get(built, 0) - routed.levels.get(old_net, 0))
        patch.substitute(old_net, built, loads, grown)
        substitutions += 1
        still = [p for p in open_points if patch.point_value(p, {}) != targets[p]]
        print(f"eco_patch: net {old_net} replaced ({form}, {len(patch.cells) - cells_before} new gates), "
              f"{len(open_points) - len(still)} points met, {len(still)} open", flush=True)
        open_points = set(still)

    # Inputs of the new flip-flops
    for name in new_flops:
        master, pins = synthesized.netlist.instances[name]
        cell = synthesized.cells[master]
        patch.flops.append((name, master, synthesized.resolve(pins["CLK"])))
        for pin in cell.inputs:
            if pin == "CLK" or pins.get(pin) is None:
                continue
            patch.connections.append((name, pin, patch.build(pins[pin], None)))
        for pin in cell.outputs:
            patch.connections.append((name, pin, patch.new_flop_outputs[name]))

    # Check every point against its target
    wrong = [p for p in targets if patch.point_value(p, {}) != targets[p]]
    if wrong:
        sys.exit(f"eco_patch: FAIL {len(wrong)} points still differ, such as {wrong[:3]}")

    # Prove every point and new register input with a fresh solver, and rebuild each refuted one
    # from the synthesized gates, with stand-ins proved against the patched design as it now is
    def flop_inputs():
        inputs = []
        for name in new_flops:
            cell = synthesized.cells[synthesized.master(name)]
            for index, (instance, pin, net) in enumerate(patch.connections):
                if instance == name and pin in cell.inputs and pin != "CLK":
                    inputs.append((index, name, pin, net))
        return inputs

    for attempt in range(1, 4):
        started = time.time()
        patch.prover = Prover(held_levels)
        patch.built = {}
        refuted = [point for point in targets
                   if not patch.prover.equal(routed, routed.pins(point[0])[point[1]], synthesized, synthesized_nets[point])]
        refuted_flops = [(index, name, pin) for index, name, pin, net in flop_inputs()
                         if not patch.prover.equal(routed, net, synthesized, synthesized.pins(name)[pin])]
        for name, pin in refuted[:10]:
            print(f"eco_patch: proof {attempt}: {name}/{pin} not proved", flush=True)
        print(f"eco_patch: proof {attempt}: {len(targets) - len(refuted)} of {len(targets)} points and "
              f"{len(flop_inputs()) - len(refuted_flops)} new register inputs proved, "
              f"{dict(patch.prover.stats)} ({time.time() - started:.0f} s)", flush=True)
        if not refuted and not refuted_flops:
            break
        cells_before = len(patch.cells)
        for point in refuted:
            new_net = patch.build(synthesized_nets[point], places.get(point[0]))
            old = routed.resolve(routed.pins(point[0])[point[1]])
            patch.moves.append((point[0], point[1], old, new_net))
            routed.loads[old] = [load for load in routed.loads[old] if load != point]
            routed.pins(point[0])[point[1]] = new_net
            routed.loads[new_net].append(point)
        for index, name, pin in refuted_flops:
            patch.connections[index] = (name, pin, patch.build(synthesized.pins(name)[pin], None))
        print(f"eco_patch: proof {attempt}: {len(refuted)} points and {len(refuted_flops)} new register inputs "
              f"rebuilt ({len(patch.cells) - cells_before} new gates)", flush=True)
    else:
        sys.exit("eco_patch: FAIL points still differ from the synthesized netlist after three rebuilds")

    # Remove the routed gates that drive nothing once their loads have moved
    used = set(net for _, _, net in patch.connections)
    removed = []
    candidates = set(routed.driver[old][0] for _, _, old, _ in patch.moves if old in routed.driver)
    while candidates:
        name = candidates.pop()
        if name in removed or name not in routed.gates or name.startswith(arguments.prefix):
            continue
        master, pins = routed.netlist.instances[name]
        outputs = [routed.resolve(pins[p]) for p in cells[master].outputs if pins.get(p)]
        if any(routed.loads.get(net) or net in used for net in outputs):
            continue
        removed.append(name)
        for pin in cells[master].inputs:
            net = pins.get(pin)
            if net is None:
                continue
            net = routed.resolve(net)
            routed.loads[net] = [load for load in routed.loads.get(net, []) if load[0] != name]
            if net in routed.driver:
                candidates.add(routed.driver[net][0])

    # Drop new cells that nothing reads, left by replacements that would have closed a loop
    while True:
        read = set(net for name, (master, pins) in routed.netlist.instances.items()
                   for pin, net in pins.items() if net and pin in cells.get(master, Cell("")).inputs)
        read |= set(net for _, _, _, net in patch.moves) | set(routed.resolve(port) for port in routed.netlist.outputs)
        read |= set(net for instance, pin, net in patch.connections if instance in new_flops)
        unused = [(instance, master, origin) for instance, master, origin in patch.cells
                  if not any(net in read for pin, net in routed.pins(instance).items()
                             if pin in cells[master].outputs)]
        if not unused:
            break
        for instance, master, origin in unused:
            patch.cells.remove((instance, master, origin))
            del routed.netlist.instances[instance]
            patch.connections = [c for c in patch.connections if c[0] != instance]
        print(f"eco_patch: {len(unused)} unused new cells dropped", flush=True)
    patch.nets = [net for net in patch.nets if any(c[2] == net for c in patch.connections)]

    # Simulate the patched netlist again from scratch, and check every point and new register
    flop_pins = defaultdict(dict)
    for instance, pin, net in patch.connections:
        if instance in new_flops:
            flop_pins[instance][pin] = net
    for name in new_flops:
        master = synthesized.master(name)
        routed.netlist.instances[name] = (master, dict(flop_pins[name], CLK="clk"))
    removed_masters = {name: routed.master(name) for name in removed}
    for name in removed:
        del routed.netlist.instances[name]
    print("eco_patch: simulating the patched netlist", flush=True)
    patched = Design(routed.netlist, cells, "patched")
    patched.simulate(free, held)
    differ = [point for point in targets
              if patched.values.get(patched.resolve(patched.pins(point[0])[point[1]])) != targets[point]]
    for name in new_flops:
        pins = synthesized.pins(name)
        for pin in synthesized.cells[synthesized.master(name)].inputs:
            if pin != "CLK" and pins.get(pin) and patched.values.get(patched.resolve(flop_pins[name][pin])) \
                    != synthesized.values.get(synthesized.resolve(pins[pin])):
                differ.append((name, pin))
    if differ:
        sys.exit(f"eco_patch: FAIL {len(differ)} points of the patched netlist differ, such as {differ[:3]}")
    print(f"eco_patch: every point of the patched netlist meets the new netlist on {PATTERNS} patterns", flush=True)

    # The written patch, proved as a whole: every point and new register input of the patched netlist
    started = time.time()
    final = Prover(held_levels)
    points = compared_points(patched, synthesized, cells)
    refuted = [(name, pin) for name, pin in points
               if not final.equal(patched, patched.pins(name)[pin], synthesized, synthesized.pins(name)[pin])]
    print(f"eco_patch: final proof: {len(points) - len(refuted)} of {len(points)} points of the patched netlist "
          f"proved equal to the new netlist, {dict(final.stats)} ({time.time() - started:.0f} s)", flush=True)
    expected = set(targets) | set((name, pin) for name in new_flops for pin in flop_pins[name]
                                  if pin in synthesized.cells[synthesized.master(name)].inputs and pin != "CLK")
    if refuted or set(points) != expected:
        sys.exit(f"eco_patch: FAIL {len(refuted)} points unproved, such as {refuted[:3]}; "
                 f"{len(set(points) ^ expected)} points are not those of the search")

    # Write the patch for the layout script, one Tcl list a line
    def quote(word):
        return "{" + word + "}"

    with open(arguments.out, "w") as handle:
        handle.write("# Functional ECO patch, written by scripts/eco_patch.py\n")
        for net in patch.nets:
            handle.write(f"net {quote(net)}\n")
        for instance, master, origin in patch.cells:
            handle.write(f"cell {quote(instance)} {master} {quote(origin)}\n")
        for name, master, clock in patch.flops:
            module = name.rsplit(".", 1)[0] + "." if "." in name else ""
            siblings = [other for other, (other_master, other_pins) in synthesized.netlist.instances.items()
                        if other in routed.netlist.instances and other not in new_flops and cells.get(other_master) is not None
                        and cells[other_master].sequential and other_pins.get("CLK")
                        and synthesized.resolve(other_pins["CLK"]) == clock and other.startswith(module)]
            if not siblings:
                sys.exit(f"eco_patch: FAIL no released flip-flop shares the clock {clock} of {name}")
            handle.write(f"flop {quote(name)} {master} {quote(clock)} {{{' '.join(quote(o) for o in siblings)}}}\n")
        for instance, pin, net in patch.connections:
            handle.write(f"connect {quote(instance)} {pin} {quote(net)}\n")
        # An input moved more than once goes straight from its released net to its last one
        first = {}
        last = {}
        for name, pin, old_net, net in patch.moves:
            first.setdefault((name, pin), old_net)
            last[(name, pin)] = net
        for (name, pin), old_net in first.items():
            if last[(name, pin)] != old_net:
                handle.write(f"move {quote(name)} {pin} {quote(old_net)} {quote(last[(name, pin)])}\n")
        for name in removed:
            handle.write(f"remove {quote(name)} {removed_masters[name]}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"points compared: {len(targets)}\n")
        handle.write(f"changed points: {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"nets replaced: {substitutions}\n")
        handle.write(f"new registers: {len(new_flops)}\n")
        for name in new_flops:
            handle.write(f"  {name}\n")
        handle.write(f"new gates: {len(patch.cells)}\n")
        usage = defaultdict(int)
        for _, master, _ in patch.cells:
            usage[master] += 1
        for master, count in sorted(usage.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"inputs moved: {len(patch.moves)}\n")
        handle.write(f"removed gates: {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name} {removed_masters[name]}\n")
    print(f"eco_patch: {len(patch.cells)} new gates, {len(new_flops)} new registers, "
          f"{len(patch.moves)} inputs moved, {len(removed)} gates removed", flush=True)


if __name__ == "__main__":
    main()
