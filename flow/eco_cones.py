#!/usr/bin/env python3

import argparse
import collections
import gzip
import hashlib
import re
import shutil
import subprocess
import sys

sys.setrecursionlimit(200000)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None          # (variable, inverse variable, next state)
        self.clock_gate = False
        self.latch = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = text.replace("\\\n", " ")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = state_depth = -1
        state_names = None
        state = {}
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^)"]+)"?\s*\)', stripped)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            elif cell is not None and depth == cell_depth + 1:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^)"]+)"?\s*\)', stripped)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                match = re.match(r'(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', stripped)
                if match:
                    state_names = (match.group(2), match.group(3))
                    state = {}
                    state_depth = depth
                    cell.latch = cell.latch or match.group(1) == "latch"
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif value == "true":
                        cell.clock_pins.add(pin)
            elif state_names is not None and depth == state_depth + 1:
                match = re.match(r'(next_state)\s*:\s*"([^"]*)"', stripped)
                if match:
                    state[match.group(1)] = match.group(2)
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
            if pin is not None and depth <= pin_depth:
                pin = None
            if state_names is not None and depth <= state_depth:
                if cell is not None and "next_state" in state:
                    cell.state = (state_names[0], state_names[1], state["next_state"])
                state_names = None
    return cells


# BOOLEAN FUNCTIONS
# Liberty's operators, from the weakest: + or |, * or & or a space, ^, and
# the prefix ! or postfix '. A function becomes a tree of tuples.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'+*&|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        factors = [unary()]
        while peek() == "^":
            take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else ("xor", factors)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return function_pins(tree[1])
    return set().union(*(function_pins(term) for term in tree[1]))


def python_expression(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(tree[1])})"
    operator = {"or": " | ", "and": " & ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(term) for term in tree[1]) + ")"


def smt_expression(tree, arguments):
    kind = tree[0]
    if kind == "pin":
        return arguments[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(tree[1], arguments)})"
    return f"({kind} " + " ".join(smt_expression(term, arguments) for term in tree[1]) + ")"


def compile_function(text):
    """Input pins and a function of a dictionary of words and their mask."""
    tree = parse_function(text)
    return sorted(function_pins(tree)), eval("lambda v, M: " + python_expression(tree)), tree


# GATE NETLISTS
class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}             # pin -> list of bits, most significant first


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.vectors = {}
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]", text)
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        statement = []
        for token in tokens[position:]:
            if token == "endmodule":
                break
            statement.append(token)
            if token == ";":
                self.statement(statement[:-1])
                statement = []

    def statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            index = 1
            width = None
            if tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                index = 6
            names = [token.lstrip("\\") for token in tokens[index:] if token != ","]
            for name in names:
                if width is not None:
                    self.vectors[name] = width
                    bits = [f"{name}[{bit}]" for bit in bit_range(*width)]
                else:
                    bits = [name]
                if head == "input":
                    self.inputs.extend(bits)
                elif head == "output":
                    self.outputs.extend(bits)
        elif head == "assign":
            split = tokens.index("=")
            left = self.expression(tokens[1:split])
            right = self.expression(tokens[split + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
        else:
            instance = Instance(tokens[1].lstrip("\\"), head)
            index = 3
            while index < len(tokens) - 1:
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise ValueError(f"{self.path}: cannot read instance {instance.name}")
                pin = tokens[index + 1].lstrip("\\")
                depth = 0
                end = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                    if depth == 0:
                        break
                expression = tokens[index + 3:end - 1]
                if expression:
                    instance.pins[pin] = self.expression(expression)
                index = end
            self.instances[instance.name] = instance

    def expression(self, tokens):
        if tokens[0] == "{":
            bits = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == "," and part.count("[") == part.count("]"):
                    bits.extend(self.expression(part))
                    part = []
                else:
                    part.append(token)
            return bits
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(int(size)))]
        name = tokens[0].lstrip("\\")
        if len(tokens) == 1:
            if name in self.vectors:
                return [f"{name}[{bit}]" for bit in bit_range(*self.vectors[name])]
            return [name]
        if len(tokens) > 4 and tokens[3] == ":":
            return [f"{name}[{bit}]" for bit in bit_range(int(tokens[2]), int(tokens[4]))]
        return [f"{name}[{tokens[2]}]"]

    def net(self, bit):
        seen = 0
        while bit in self.aliases and seen < 64:
            bit = self.aliases[bit]
            seen += 1
        return bit


def bit_range(first, last):
    step = -1 if first >= last else 1
    return range(first, last + step, step)


def register_name(instance_name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance_name)


# SIMULATION
class Model:
    """One netlist as leaves, gates and end points, simulated on random words."""

    def __init__(self, netlist, cells, width, seed, renames, ignored_ports):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.drivers = {}          # net -> (instance, pin) or ("port", bit) or ("const", value)
        self.loads = collections.defaultdict(list)
        self.registers = {}        # register key -> instance
        self.register_keys = {}    # instance name -> register key
        self.leaf_keys = {}        # net -> key of its leaf
        self.end_points = {}       # end point key -> net
        self.clock_nets = set()
        self.values = {}
        self.gate_functions = {}
        self.polarities = {}
        self.classify(renames, ignored_ports)

    def word(self, key):
        return int.from_bytes(hashlib.shake_256(f"{self.seed}:{key}".encode()).digest(self.width // 8), "little")

    def cell(self, instance):
        cell = self.cells.get(instance.cell)
        if cell is None:
            raise SystemExit(f"eco_cones: no Liberty cell {instance.cell} for {instance.name}")
        return cell

    def classify(self, renames, ignored_ports):
        netlist = self.netlist
        for bit in netlist.inputs:
            self.drivers[bit] = ("port", bit)
        for value in ("1'b0", "1'b1"):
            self.drivers[value] = ("const", value)
        for instance in netlist.instances.values():
            cell = self.cell(instance)
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {instance.cell} has no pin {pin}")
                for index, bit in enumerate(bits):
                    net = netlist.net(bit)
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        if net in self.drivers and net not in ("1'b0", "1'b1"):
                            raise SystemExit(f"eco_cones: {net} has two drivers in {netlist.path}")
                        self.drivers[net] = (instance, pin_name)
                    else:
                        self.loads[net].append((instance, pin_name))
                        if pin in cell.clock_pins:
                            self.clock_nets.add(net)
            if cell.latch:
                raise SystemExit(f"eco_cones: latch {instance.name} is not supported")
            if cell.state is not None:
                key = register_name(instance.name)
                key = renames(key)
                if key in self.registers:
                    raise SystemExit(f"eco_cones: two registers named {key} in {netlist.path}")
                self.registers[key] = instance
                self.register_keys[instance.name] = key
                if "D" in instance.pins:
                    self.end_points["register " + key] = netlist.net(instance.pins["D"][0])
            elif cell.clock_gate:
                if "ENA" in instance.pins:
                    self.end_points["clock gate " + instance.name] = netlist.net(instance.pins["ENA"][0])
            elif not cell.functions and cell.outputs:
                for pin, bits in instance.pins.items():
                    if cell.directions.get(pin) == "input" and pin not in cell.clock_pins:
                        for index, bit in enumerate(bits):
                            pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                            self.end_points[f"macro {instance.name}/{pin_name}"] = netlist.net(bit)
        for bit in netlist.outputs:
            if not any(re.fullmatch(pattern, bit) for pattern in ignored_ports):
                self.end_points["port " + bit] = netlist.net(bit)

        # Clock trees reach back from the clock pins through buffers and
        # inverters whose every load is on the tree.
        pending = list(self.clock_nets)
        while pending:
            net = pending.pop()
            driver = self.drivers.get(net)
            if not driver or driver[0] in ("port", "const"):
                continue
            instance, _ = driver
            cell = self.cell(instance)
            inputs = [bits[0] for name, bits in instance.pins.items() if cell.directions.get(name) == "input"]
            if cell.clock_gate or len(cell.functions) != 1 or len(inputs) != 1:
                continue
            source = netlist.net(inputs[0])
            if source not in self.clock_nets and all(
                    self.is_clock_load(load, pin) for load, pin in self.loads[source]):
                self.clock_nets.add(source)
                pending.append(source)

    def is_clock_load(self, instance, pin):
        cell = self.cell(instance)
        if pin in cell.clock_pins:
            return True
        outputs = [bits[0] for name, bits in instance.pins.items() if cell.directions.get(name) == "output"]
        return len(cell.functions) == 1 and len(outputs) == 1 and self.netlist.net(outputs[0]) in self.clock_nets

    def register_outputs(self, key, instance):
        """Each output as the state or its inverse, the state being the value last sampled from D."""
        cell = self.cell(instance)
        if cell.name in self.polarities:
            return self.polarities[cell.name]
        variable, inverse, next_state = cell.state
        names, function, _ = compile_function(next_state)
        probe = {name: 0 for name in names}
        probe["D"] = 1
        high = function(probe, 1) & 1
        probe["D"] = 0
        low = function(probe, 1) & 1
        if (high, low) not in ((1, 0), (0, 1)):
            raise SystemExit(f"eco_cones: {instance.cell} does not store D with SE at 0")
        values = {variable: 0 if high else 1, inverse: 1 if high else 0}
        outputs = {}
        for pin in cell.outputs:
            names, function, _ = compile_function(cell.functions[pin])
            inverted = function(values, 1) & 1
            values_flipped = {name: 1 - value for name, value in values.items()}
            if function(values_flipped, 1) & 1 == inverted:
                raise SystemExit(f"eco_cones: output {pin} of {instance.cell} does not follow its state")
            outputs[pin] = bool(inverted)
        self.polarities[cell.name] = outputs
        return outputs

    def leaf(self, net, driver):
        """Leaf key of a net that no gate drives, or None for a gate."""
        if driver is None:
            return "undriven " + net
        if driver[0] == "port":
            return "port " + driver[1]
        if driver[0] == "const":
            return driver[1]
        instance, pin = driver
        cell = self.cell(instance)
        if cell.state is not None:
            inverted = self.register_outputs(self.register_keys[instance.name], instance)[pin]
            return "register " + self.register_keys[instance.name] + ("~" if inverted else "")
        if cell.clock_gate:
            return "clock " + instance.name + "/" + pin
        if not cell.functions or pin not in cell.functions:
            return "macro " + instance.name + "/" + pin
        return None

    def simulate(self):
        values = self.values
        for net in self.order():
            driver = self.drivers.get(net)
            key = self.leaf(net, driver)
            if key is None:
                instance, pin = driver
                values[net] = self.evaluate(instance, pin, values)
                continue
            self.leaf_keys[net] = key
            values[net] = self.leaf_value(key, self.word, self.mask)

    @staticmethod
    def leaf_value(key, word, mask):
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return mask
        if key.endswith("~"):
            return mask ^ word(key[:-1])
        return word(key)

    def evaluate(self, instance, pin, values):
        cell = self.cell(instance)
        names, function, _ = self.gate_function(cell, pin)
        inputs = {}
        for name in names:
            if name not in instance.pins:
                raise SystemExit(f"eco_cones: open input {instance.name}/{name}")
            inputs[name] = values[self.netlist.net(instance.pins[name][0])]
        return function(inputs, self.mask)

    def gate_function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.gate_functions:
            self.gate_functions[key] = compile_function(cell.functions[pin])
        return self.gate_functions[key]

    def fanin(self, net):
        driver = self.drivers.get(net)
        if self.leaf(net, driver) is not None:
            return []
        instance, pin = driver
        names = self.gate_function(self.cell(instance), pin)[0]
        return [self.netlist.net(instance.pins[name][0]) for name in names]

    def order(self):
        return topological(set(self.drivers) | set(self.loads), self.fanin)


def topological(roots, fanin, members=None):
    """Nets in an order that puts each after its fan-in, within members if given."""
    order = []
    state = {}
    for root in roots:
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net) == 2:
                continue
            if state.get(net) == 1:
                raise SystemExit(f"eco_cones: combinational loop through {net}")
            state[net] = 1
            stack.append((net, True))
            for source in fanin(net):
                if state.get(source) != 2 and (members is None or source in members):
                    stack.append((source, False))
    return order


# EXACT COMPARISON
# A match found by simulation is proved before it is used: exhaustively over
# a small support, else by the SMT solver.
class Prover:
    def __init__(self, old, new, solver, exhaustive_limit):
        self.old = old
        self.new = new
        self.solver = solver
        self.exhaustive_limit = exhaustive_limit
        self.proved = 0
        self.solved = 0
        self.refuted = 0

    def cone(self, model, net):
        gates = []
        leaves = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = model.leaf_keys.get(current)
            if key is not None:
                leaves[current] = key
                continue
            gates.append(current)
            stack.extend(model.fanin(current))
        return gates, leaves

    def equal(self, new_net, old_net):
        new_gates, new_leaves = self.cone(self.new, new_net)
        old_gates, old_leaves = self.cone(self.old, old_net)
        keys = sorted({key.rstrip("~") for key in list(new_leaves.values()) + list(old_leaves.values())}
                      - {"1'b0", "1'b1"})
        if len(keys) <= self.exhaustive_limit:
            result = self.exhaustive(keys, (self.new, new_net, new_gates, new_leaves),
                                     (self.old, old_net, old_gates, old_leaves))
            self.proved += 1
        else:
            result = self.smt(keys, (self.new, new_net, new_gates, new_leaves),
                              (self.old, old_net, old_gates, old_leaves))
            self.solved += 1
        if not result:
            self.refuted += 1
        return result

    def exhaustive(self, keys, *sides):
        size = 1 << len(keys)
        mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(keys):
            block = (1 << (1 << index)) - 1
            word = 0
            for start in range(1 << index, size, 2 << index):
                word |= block << start
            patterns[key] = word
        results = []
        for model, net, gates, leaves in sides:
            values = {leaf: Model.leaf_value(key, patterns.get, mask) for leaf, key in leaves.items()}
            for gate in topological(gates, model.fanin, set(gates)):
                instance, pin = model.drivers[gate]
                names, function, _ = model.gate_function(model.cell(instance), pin)
                inputs = {name: values[model.netlist.net(instance.pins[name][0])] for name in names}
                values[gate] = function(inputs, mask)
            results.append(values[net])
        return results[0] == results[1]

    def smt(self, keys, *sides):
        if self.solver is None:
            raise SystemExit("eco_cones: a match needs the SMT solver, which was not found")
        lines = ["(set-logic QF_UF)"]
        symbols = {key: f"l{index}" for index, key in enumerate(keys)}
        lines += [f"(declare-const {symbol} Bool)" for symbol in symbols.values()]
        symbols["1'b0"] = "false"
        symbols["1'b1"] = "true"
        roots = []
        for side, (model, net, gates, leaves) in enumerate(sides):
            names = {leaf: f"(not {symbols[key[:-1]]})" if key.endswith("~") else symbols[key]
                     for leaf, key in leaves.items()}
            for gate in topological(gates, model.fanin, set(gates)):
                instance, pin = model.drivers[gate]
                cell = model.cell(instance)
                pins, _, tree = model.gate_function(cell, pin)
                arguments = {name: names[model.netlist.net(instance.pins[name][0])] for name in pins}
                names[gate] = f"s{side}_{len(names)}"
                lines.append(f"(define-fun {names[gate]} () Bool {smt_expression(tree, arguments)})")
            roots.append(names[net])
        lines.append(f"(assert (distinct {roots[0]} {roots[1]}))")
        lines.append("(check-sat)")
        result = subprocess.run([self.solver, "-in", "-smt2"], input="\n".join(lines), text=True,
                                capture_output=True, timeout=600)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"eco_cones: the SMT solver answered {answer or result.stderr.strip()!r}")
        return answer == "unsat"


# THE PATCH
def odb_name(name):
    """Name in the database of a netlist's escaped identifier."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, prover, prefix):
        self.old = old
        self.new = new
        self.prover = prover
        self.prefix = prefix
        self.realized = {}         # new net -> ("old", name) or ("new", index)
        self.copies = {}           # new instance name -> index of its copy
        self.cells = []            # (index, master, new instance name)
        self.nets = []             # new net names
        self.connections = []      # (cell index, pin, net reference)
        self.old_connections = []  # (old instance, pin, net reference): pins of start cells joined to a net
        self.rewired = []          # (old instance, pin, old net, net reference)
        self.registers = []        # (cell index, new register key, clock port)
        self.reused = collections.OrderedDict()
        self.register_cells = set()
        self.index = old_net_index(old)
        self.refused = []          # (new net, old net) equal in simulation only

    def new_net(self):
        self.nets.append(f"{self.prefix}_net_{len(self.nets) + 1}")
        return ("new", len(self.nets))

    def add_cell(self, master, source):
        index = len(self.cells) + 1
        self.cells.append((index, master, source))
        return index

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        new = self.new
        value = new.values[net]
        if value not in (0, new.mask):
            for candidate in self.index.get(value, []):
                if self.prover.equal(net, candidate):
                    self.reused[candidate] = self.reused.get(candidate, 0) + 1
                    self.realized[net] = ("old", candidate)
                    return self.realized[net]
                self.refused.append((net, candidate))
        driver = new.drivers.get(net)
        key = new.leaf(net, driver)
        if key is not None and key not in ("1'b0", "1'b1"):
            self.realized[net] = self.leaf(net, key, driver)
            return self.realized[net]
        if key is not None:
            tie = "TIEHIx1_ASAP7_75t_R" if key == "1'b1" else "TIELOx1_ASAP7_75t_R"
            index = self.add_cell(tie, key)
            reference = self.new_net()
            self.connections.append((index, "H" if key == "1'b1" else "L", reference))
            self.realized[net] = reference
            return reference
        instance, pin = driver
        if instance.name not in self.copies:
            self.copies[instance.name] = self.add_cell(instance.cell, instance.name)
            index = self.copies[instance.name]
            cell = new.cell(instance)
            for name, bits in instance.pins.items():
                if cell.directions[name] == "input":
                    self.connections.append((index, name, self.realize(new.netlist.net(bits[0]))))
        index = self.copies[instance.name]
        reference = self.new_net()
        self.connections.append((index, pin, reference))
        self.realized[net] = reference
        return reference

    def leaf(self, net, key, driver):
        """A leaf of the new cone that no net of the routed tile was proved equal to."""
        kind, _, rest = key.partition(" ")
        if kind == "register":
            register = rest.rstrip("~")
            instance = self.old.registers.get(register)
            if instance is None:
                raise SystemExit(f"eco_cones: new register {register} read before it was made")
            polarities = self.old.register_outputs(register, instance)
            pins = [pin for pin, inverted in polarities.items() if inverted == rest.endswith("~")]
            if not pins:
                raise SystemExit(f"eco_cones: {instance.name} has no output of the polarity read")
            return self.join_old_pin(instance, pins[0])
        if kind == "macro":
            name, _, pin = rest.rpartition("/")
            instance = self.old.netlist.instances.get(name)
            if instance is None:
                raise SystemExit(f"eco_cones: no macro {name} in the routed tile")
            return self.join_old_pin(instance, pin)
        raise SystemExit(f"eco_cones: {net} ({key}) has no equal in the routed tile")

    def join_old_pin(self, instance, pin):
        base, _, bit = pin.partition("[")
        bits = instance.pins.get(base)
        if bits:
            position = len(bits) - 1 - int(bit[:-1]) if bit else 0
            net = self.old.netlist.net(bits[position])
            self.reused[net] = self.reused.get(net, 0) + 1
            return ("old", net)
        reference = self.new_net()
        self.old_connections.append((instance.name, pin, reference))
        return reference


def old_net_index(model):
    """Nets of the routed tile by value, the best to join first: gate outputs, then buffer outputs, then ports."""
    index = collections.defaultdict(list)
    for net, value in model.values.items():
        if net in model.clock_nets or net in ("1'b0", "1'b1") or value in (0, model.mask):
            continue
        index[value].append(net)

    def rank(net):
        driver = model.drivers.get(net)
        if driver is None or driver[0] in ("port", "const"):
            return (2, net)
        instance, _ = driver
        return (1 if re.match(r"(BUF|HB)", instance.cell) else 0, net)

    for nets in index.values():
        nets.sort(key=rank)
    return index


def scan_twin(master):
    match = re.match(r"DFF([HL])QNx([123])_ASAP7_75t_(\w+)$", master)
    if not match:
        raise SystemExit(f"eco_cones: no scan twin for {master}")
    return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"


def clock_source(model, net):
    """Clock port, clock gates and inversion behind a clock pin, through buffers and inverters."""
    gates = []
    inverted = False
    for _ in range(64):
        driver = model.drivers.get(net)
        if driver is None or driver[0] == "const":
            return None
        if driver[0] == "port":
            return (driver[1], tuple(gates), inverted)
        instance, pin = driver
        cell = model.cell(instance)
        if cell.clock_gate:
            gates.append(instance.name)
            source = "CLK"
        else:
            inputs = [name for name in instance.pins if cell.directions.get(name) == "input"]
            if len(inputs) != 1 or pin not in cell.functions:
                return None
            source = inputs[0]
            _, function, _ = model.gate_function(cell, pin)
            inverted ^= function({source: 0}, 1) & 1 == 1
        net = model.netlist.net(instance.pins[source][0])
    return None


def clock_port(model, net):
    source = clock_source(model, net)
    if source is None:
        raise SystemExit(f"eco_cones: cannot trace the clock net {net}")
    port, gates, inverted = source
    if gates or inverted:
        raise SystemExit(f"eco_cones: a new register clocked through {gates or 'an inverter'} is not supported")
    return port


# DEAD CELLS
def dead_cells(model, removed_loads, kept):
    """Start cells left without a load once the given (net, instance, pin) loads are gone."""
    loads = {net: list(pins) for net, pins in model.loads.items()}
    ports = {net for key, net in model.end_points.items() if key.startswith("port ")}
    ports |= {model.netlist.net(bit) for bit in model.netlist.outputs}
    for net, instance_name, pin in removed_loads:
        loads[net] = [(instance, name) for instance, name in loads.get(net, [])
                      if not (instance.name == instance_name and name == pin)]
    dead = set()
    pending = [net for net, _, _ in removed_loads]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in ports or net in kept:
            continue
        driver = model.drivers.get(net)
        if not driver or driver[0] in ("port", "const"):
            continue
        instance, _ = driver
        cell = model.cell(instance)
        if instance.name in dead or cell.state is not None or not cell.functions:
            continue
        outputs = [model.netlist.net(bits[0]) for name, bits in instance.pins.items()
                   if cell.directions.get(name) == "output"]
        if any(loads.get(output) or output in ports for output in outputs):
            continue
        dead.add(instance.name)
        for name, bits in instance.pins.items():
            if cell.directions.get(name) == "input":
                source = model.netlist.net(bits[0])
                loads[source] = [(load, pin) for load, pin in loads.get(source, []) if load is not instance]
                pending.append(source)
    return sorted(dead)


# OUTPUT
def write_tcl(path, patch, prefix):
    def reference(item):
        kind, value = item
        return f"$new_net({value})" if kind == "new" else f"[eco_net {tcl_word(value)}]"

    lines = [
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "",
        "proc eco_master {name} {",
        "  set master [[ord::get_db] findMaster $name]",
        "  if {$master eq \"NULL\"} {",
        "    error \"No master $name\"",
        "  }",
        "  return $master",
        "}",
        "",
        "proc eco_net {name} {",
        "  set net [[ord::get_db_block] findNet $name]",
        "  if {$net eq \"NULL\"} {",
        "    error \"No net $name\"",
        "  }",
        "  return $net",
        "}",
        "",
        "proc eco_inst {name} {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"No instance $name\"",
        "  }",
        "  return $inst",
        "}",
        "",
        "proc eco_pin {inst pin} {",
        "  set iterm [$inst findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"No pin $pin on [$inst getName]\"",
        "  }",
        "  return $iterm",
        "}",
        "",
        "# NETS",
    ]
    for index, name in enumerate(patch.nets, 1):
        lines.append(f"set new_net({index}) [odb::dbNet_create $block {name}]")
    lines += ["", "# CELLS"]
    names = {}
    for index, master, source in patch.cells:
        if index in patch.register_cells:
            names[index] = odb_name(source)
        else:
            names[index] = f"{prefix}_cell_{index}"
        lines.append(f"set new_cell({index}) [odb::dbInst_create $block [eco_master {master}] {tcl_word(names[index])}]")
    lines += ["", "# CONNECTIONS"]
    for index, pin, item in patch.connections:
        lines.append(f"[eco_pin $new_cell({index}) {pin}] connect {reference(item)}")
    if patch.old_connections:
        lines += ["", "# OPEN PINS OF START CELLS"]
        for name, pin, item in patch.old_connections:
            lines.append(f"[eco_pin [eco_inst {tcl_word(odb_name(name))}] {pin}] connect {reference(item)}")
    if patch.rewired:
        lines += ["", "# CHANGED END POINTS"]
        for name, pin, old_net, item in patch.rewired:
            lines.append(f"set pin [eco_pin [eco_inst {tcl_word(odb_name(name))}] {pin}]")
            lines.append("$pin disconnect")
            lines.append(f"$pin connect {reference(item)}")
    lines += ["", "# SUMMARY"]
    lines.append("set eco_cells [list " + " ".join(f"$new_cell({index})" for index, _, _ in patch.cells) + "]")
    lines.append("set eco_registers [list " + " ".join(
        f"[list $new_cell({index}) {port}]" for index, _, port in patch.registers) + "]")
    touched = sorted(set(patch.reused) | {old_net for _, _, old_net, _ in patch.rewired})
    lines.append("set eco_touched_nets [list " + " ".join(f"[eco_net {tcl_word(net)}]" for net in touched) + "]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the cones of new and changed registers into a routed netlist.")
    parser.add_argument("--old", required=True, help="gate netlist of the routed tile")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--renames", help="file of register renames, old and new name a line")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports left out (regular expression)")
    parser.add_argument("--words", type=int, default=256, help="64-bit words a signature")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--exhaustive", type=int, default=16, help="largest support proved exhaustively")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--prove", help="end points, by regular expression, whose equality is also proved")
    parser.add_argument("--plant", help="register whose D input is inverted in the patched netlist, as a check")
    parser.add_argument("--tcl", help="edit script to write")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    renames = read_renames(options.renames)
    cells = read_liberty(options.liberty)
    width = 64 * options.words
    old = Model(Netlist(options.old), cells, width, options.seed, renames, options.ignore_port)
    patched = Netlist(options.new)
    if options.plant:
        plant(patched, options.plant)
    new = Model(patched, cells, width, options.seed, lambda name: name, options.ignore_port)
    old.simulate()
    new.simulate()

    # END POINTS
    changed = []
    added = []
    missing = []
    for key, net in sorted(new.end_points.items()):
        if key not in old.end_points:
            (added if key.startswith("register ") else missing).append(key)
        elif new.values[net] != old.values[old.end_points[key]]:
            changed.append(key)
    dropped = sorted(key for key in old.end_points if key not in new.end_points)
    clocks = []
    for register, instance in new.registers.items():
        if register in old.registers:
            old_clock = clock_source(old, old.netlist.net(old.registers[register].pins["CLK"][0]))
            new_clock = clock_source(new, new.netlist.net(instance.pins["CLK"][0]))
            if old_clock != new_clock:
                clocks.append(f"register {register}: {old_clock} in the routed netlist, {new_clock} in the patched")
    unsupported = [key for key in changed if not key.startswith(("register ", "macro ", "clock gate "))]
    if missing or unsupported:
        raise SystemExit(f"eco_cones: end points that cannot be patched: {(missing + unsupported)[:10]}")

    solver = shutil.which(options.solver)
    prover = Prover(old, new, solver, options.exhaustive)

    # PROOF OF EQUAL END POINTS
    proved = []
    if options.prove:
        for key, net in sorted(new.end_points.items()):
            if key in old.end_points and key not in changed and re.search(options.prove, key):
                if not prover.equal(net, old.end_points[key]):
                    raise SystemExit(f"eco_cones: {key} is equal in simulation only")
                proved.append(key)
    patch = Patch(old, new, prover, options.prefix)

    # NEW REGISTERS
    # They are made first, so that cones may read them and each other.
    for key in added:
        register = key.split(" ", 1)[1]
        instance = new.registers[register]
        port = clock_port(new, new.netlist.net(instance.pins["CLK"][0]))
        index = patch.add_cell(scan_twin(instance.cell), instance.name)
        patch.register_cells.add(index)
        patch.registers.append((index, register, port))
        cell = new.cell(instance)
        for pin in cell.outputs:
            if pin in instance.pins:
                reference = patch.new_net()
                patch.connections.append((index, pin, reference))
                patch.realized[new.netlist.net(instance.pins[pin][0])] = reference
    for index, register, port in patch.registers:
        instance = new.registers[register]
        patch.connections.append((index, "D", patch.realize(new.netlist.net(instance.pins["D"][0]))))

    # CHANGED END POINTS
    removed_loads = []
    for key in changed:
        kind, _, name = key.partition(" ")
        if kind == "register":
            instance = old.registers[name]
            pin = "D"
        elif kind == "clock":
            instance = old.netlist.instances[name.split(" ", 1)[1]]
            pin = "ENA"
        else:
            instance_name, _, pin = name.rpartition("/")
            instance = old.netlist.instances[instance_name]
        reference = patch.realize(new.end_points[key])
        old_net = old.end_points[key]
        patch.rewired.append((instance.name, pin, old_net, reference))
        removed_loads.append((old_net, instance.name, pin))
    dead = dead_cells(old, removed_loads, set(patch.reused))

    # REPORT
    masters = collections.Counter(master for index, master, _ in patch.cells)
    lines = [
        f"routed netlist   {options.old}",
        f"patched netlist  {options.new}",
        f"signatures       {options.words} words of 64 bits, seed {options.seed}",
        f"registers        {len(old.registers)} routed, {len(new.registers)} patched",
        f"end points       {len(old.end_points)} routed, {len(new.end_points)} patched",
        f"new registers    {len(added)}",
        f"changed points   {len(changed)}",
        f"changed clocks   {len(clocks)}",
        f"dropped points   {len(dropped)}",
        f"cells added      {len(patch.cells)}",
        f"nets added       {len(patch.nets)}",
        f"nets reused      {len(patch.reused)}",
        f"start cells dead {len(dead)}",
        f"matches proved   {prover.proved} exhaustively, {prover.solved} by the SMT solver, {prover.refuted} refuted",
        f"end points proved {len(proved)} equal",
        "",
        "Equality of end points and nets is found by simulation on random words.",
        "Every net reused by the patch is then proved equal over its cone, and the",
        "sign-off equivalence check proves the patched layout against the patched RTL.",
        "",
        "NEW REGISTERS",
    ]
    lines += [f"  {register}  {port}" for _, register, port in patch.registers]
    lines += ["", "END POINTS PROVED EQUAL"]
    lines += [f"  {key}" for key in proved]
    lines += ["", "CHANGED END POINTS"]
    lines += [f"  {key}" for key in changed]
    lines += ["", "CHANGED CLOCKS"]
    lines += [f"  {clock}" for clock in clocks]
    lines += ["", "END POINTS OF THE ROUTED TILE WITHOUT A COUNTERPART"]
    lines += [f"  {key}" for key in dropped]
    lines += ["", "CELLS ADDED BY MASTER"]
    lines += [f"  {master:28} {count}" for master, count in sorted(masters.items())]
    lines += ["", "NETS REUSED (LOADS ADDED)"]
    lines += [f"  {net}  {count}" for net, count in patch.reused.items()]
    lines += ["", "MATCHES OF SIMULATION REFUTED BY PROOF (PATCHED NET, ROUTED NET)"]
    lines += [f"  {net}  {candidate}" for net, candidate in patch.refused]
    lines += ["", "START CELLS DEAD"]
    lines += [f"  {name}" for name in dead]
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if options.tcl:
        write_tcl(options.tcl, patch, options.prefix)
    print(f"eco_cones: {len(added)} new and {len(changed)} changed end points, {len(clocks)} changed clocks, "
          f"{len(patch.cells)} cells added, {len(patch.reused)} nets reused, {len(dead)} start cells dead")
    if clocks:
        print("eco_cones: registers changed their clock, which the cone copy does not patch", file=sys.stderr)
        return 1
    if dead:
        print("eco_cones: start cells would become dead", file=sys.stderr)
        return 1
    return 0


def plant(netlist, register):
    """Invert the D input of a register, a change the matcher must find."""
    for instance in netlist.instances.values():
        if register_name(instance.name) == register and "D" in instance.pins:
            inverter = Instance("planted_inverter", "INVx1_ASAP7_75t_R")
            inverter.pins = {"A": instance.pins["D"], "Y": ["planted_net"]}
            netlist.instances[inverter.name] = inverter
            instance.pins["D"] = ["planted_net"]
            return
    raise SystemExit(f"eco_cones: no register {register} to plant a change in")


def read_renames(path):
    rules = []
    if path:
        with open(path) as stream:
            for line in stream:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) != 2:
                    raise SystemExit(f"eco_cones: {path}: expected two names in {line.strip()!r}")
                pattern = "^" + re.escape(words[0]).replace(r"\[\*\]", r"\[(\d+)\]") + "$"
                rules.append((re.compile(pattern), words[1]))

    def rename(name):
        for pattern, target in rules:
            match = pattern.match(name)
            if match:
                result = target
                for group in match.groups():
                    result = result.replace("[*]", f"[{group}]", 1)
                return result
        return name
    return rename


if __name__ == "__main__":
    sys.exit(main())
