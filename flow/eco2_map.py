#!/usr/bin/env python3

import argparse
import collections
import hashlib
import json
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_spares  # noqa: E402
import eco_cones  # noqa: E402

# RTL NAMES
# The only names the mapping is given are the patched RTL's own. Cells,
# nets, clusters and revision cells are found from them by query.
SATURATED = "saturated"
MASKS = {"inf": "l4_inf", "nan": "l4_nan", "int": "l4_int_mode"}
STAGE = "l4_"
LOOP_OUTPUT = "sum_out"

# RECIPES
# Each gate is (signal, master, {pin: signal}). The inputs are the old D
# net (old_d), the overflow term (x, the tap or its buffered or inverted
# copy) and the QN nets of the mask registers (inf_n, nan_n, int_n). The
# last gate drives the saturated flop's D.
RECIPES = {
    "nand": [
        ("special", "NAND2x2_ASAP7_75t_R", {"A": "inf_n", "B": "nan_n"}),
        ("gated", "NAND2x2_ASAP7_75t_R", {"A": "x", "B": "int_n"}),
        ("float_overflow", "NOR2x2_ASAP7_75t_R", {"A": "gated", "B": "special"}),
        ("saturated_d", "OR2x2_ASAP7_75t_R", {"A": "float_overflow", "B": "old_d"}),
    ],
    "ao22": [
        ("special", "NAND2x2_ASAP7_75t_R", {"A": "inf_n", "B": "nan_n"}),
        ("int_mode", "INVx2_ASAP7_75t_R", {"A": "int_n"}),
        ("float_mode", "NOR2x2_ASAP7_75t_R", {"A": "int_mode", "B": "special"}),
        ("saturated_d", "AO22x2_ASAP7_75t_R", {"A1": "x", "A2": "float_mode", "B1": "old_d", "B2": "old_d"}),
    ],
}
INVERTER = "INVx2_ASAP7_75t_R"
BUFFER = "BUFx4_ASAP7_75t_R"


class Failure(Exception):
    pass


# SMT FORMULAS
# Cones of both netlists are defined over shared leaf symbols, so that the
# routed netlist, the patched one and a recipe of spares meet in one formula.
class Formula:
    def __init__(self):
        self.lines = ["(set-logic QF_UF)"]
        self.symbols = {}
        self.defined = {}

    def leaf(self, key):
        if key in ("1'b0", "1'b1"):
            return "true" if key == "1'b1" else "false"
        base = key.rstrip("~")
        if base not in self.symbols:
            self.symbols[base] = f"l{len(self.symbols)}"
            self.lines.append(f"(declare-const {self.symbols[base]} Bool)")
        symbol = self.symbols[base]
        return f"(not {symbol})" if key.endswith("~") else symbol

    def net(self, model, net):
        if (id(model), net) in self.defined:
            return self.defined[(id(model), net)]
        gates, leaves = cone(model, net)
        for leaf, key in leaves.items():
            self.defined.setdefault((id(model), leaf), self.leaf(key))
        for gate in eco_cones.topological(gates, model.fanin, set(gates)):
            if (id(model), gate) in self.defined:
                continue
            instance, pin = model.drivers[gate]
            pins, _, tree = model.gate_function(model.cell(instance), pin)
            arguments = {name: self.defined[(id(model), model.netlist.net(instance.pins[name][0]))] for name in pins}
            self.defined[(id(model), gate)] = self.define(eco_cones.smt_expression(tree, arguments))
        return self.defined[(id(model), net)]

    def define(self, expression):
        name = f"d{len(self.lines)}"
        self.lines.append(f"(define-fun {name} () Bool {expression})")
        return name

    def gate(self, cell, arguments):
        output = cell.outputs[0]
        _, _, tree = eco_cones.compile_function(cell.functions[output])
        return self.define(eco_cones.smt_expression(tree, arguments))


def cone(model, net):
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


def answers_of(text):
    """The solver's answers in order: atoms such as sat, and whole lists."""
    answers = []
    depth = 0
    start = 0
    for match in re.finditer(r"\(|\)|[^\s()]+", text):
        token = match.group(0)
        if token == "(":
            if depth == 0:
                start = match.start()
            depth += 1
        elif token == ")":
            depth -= 1
            if depth == 0:
                answers.append(text[start:match.end()])
        elif depth == 0:
            answers.append(token)
    return answers


def run_solver(solver, lines):
    try:
        result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", text=True,
                                capture_output=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise Failure("the SMT solver timed out")
    return answers_of(result.stdout), result


def proved_equal(solver, formula, left, right):
    answers, result = run_solver(solver, formula.lines + [f"(assert (distinct {left} {right}))", "(check-sat)"])
    if not answers or answers[-1] not in ("sat", "unsat"):
        raise Failure(f"the SMT solver answered {result.stdout.strip() or result.stderr.strip()!r}")
    return answers[-1] == "unsat"


def models(solver, formula, condition, count, generator):
    """Leaf values of up to count solutions of the condition, each under random assumptions on an eighth of
    the leaves, so that they spread over the leaves that the condition leaves free."""
    symbols = sorted(formula.symbols.values())
    lines = formula.lines + [f"(assert {condition})"]
    for _ in range(count):
        literals = [symbol if generator.random() < 0.5 else f"(not {symbol})"
                    for symbol in symbols if generator.random() < 1 / 8]
        lines += ["(push 1)", f"(assert (and true {' '.join(literals)}))", "(check-sat)",
                  f"(get-value ({' '.join(symbols)}))", "(pop 1)"]
    answers, result = run_solver(solver, lines)
    found = []
    position = 0
    while position < len(answers):
        answer = answers[position]
        if answer == "sat":
            values = dict(re.findall(r"\((l\d+) (true|false)\)", answers[position + 1]))
            found.append({symbol: value == "true" for symbol, value in values.items()})
            position += 2
        elif answer == "unsat":
            position += 2
        else:
            raise Failure(f"the SMT solver answered {answer[:200]!r} {result.stderr.strip()[:200]}")
    return found


# PATTERNS
# Random words alone seldom reach a rounding overflow, so the signatures of
# each adder append solutions in which the patched D differs from the old.
class Patterns:
    def __init__(self, seed, random_bits, solutions, symbols):
        self.seed = seed
        self.random_bits = random_bits
        self.width = random_bits + len(solutions)
        self.mask = (1 << self.width) - 1
        self.solved = {}
        for key, symbol in symbols.items():
            word = 0
            for index, solution in enumerate(solutions):
                if solution.get(symbol):
                    word |= 1 << (random_bits + index)
            self.solved[key] = word
        self.words = {}

    def word(self, key):
        if key not in self.words:
            digest = hashlib.shake_256(f"{self.seed}:{key}".encode()).digest(self.width // 8 + 1)
            word = int.from_bytes(digest, "little") & self.mask
            if key in self.solved:
                word = word & ((1 << self.random_bits) - 1) | self.solved[key]
            self.words[key] = word
        return self.words[key]

    def values(self, model, roots):
        values = {}
        gates = []
        for root in roots:
            root_gates, leaves = cone(model, root)
            gates += root_gates
            for leaf, key in leaves.items():
                values[leaf] = eco_cones.Model.leaf_value(key, self.word, self.mask)
        members = set(gates)
        for gate in eco_cones.topological(members, model.fanin, members):
            instance, pin = model.drivers[gate]
            names, function, _ = model.gate_function(model.cell(instance), pin)
            values[gate] = function({name: values[model.netlist.net(instance.pins[name][0])] for name in names},
                                    self.mask)
        return values


# LAYOUT
def read_places(def_path, lef_paths):
    text = pathlib.Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{def_path}: no UNITS")
    components = check_spares.read_components(check_spares.section(text, "COMPONENTS", def_path), def_path)
    macros = check_spares.read_lef(lef_paths)
    places = {}
    for name, component in components.items():
        macro = macros.get(component["master"])
        if macro is None or component["x"] is None:
            continue
        width, height = macro["size"]
        if component["orient"] in check_spares.ROTATED:
            width, height = height, width
        places[name] = (component["x"] / int(units.group(1)) + width / 2,
                        component["y"] / int(units.group(1)) + height / 2)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def glob_match(pattern, name):
    """A cluster query of the settings, in which only * is a wildcard."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


# ADDERS
class Adder:
    def __init__(self, prefix):
        self.prefix = prefix
        self.masks = {}            # mask -> QN net of its register in the routed netlist
        self.old_d = None
        self.new_d = None
        self.flop = None
        self.candidates = []       # dicts: net, inverted, level, critical, loads, proof
        self.tap = None
        self.gates = []            # (signal, master, {pin: signal}, spare, cluster)
        self.nets = {}             # signal -> net name in the routed database
        self.new_nets = []
        self.new_nets_of_signal = set()
        self.changed_nets = []


def find_adders(old, new):
    adders = []
    for key in sorted(new.registers):
        if not key.endswith("." + SATURATED):
            continue
        prefix = key[:-len(SATURATED) - 1]
        if all(f"{prefix}.{name}" in registers for name in list(MASKS.values()) + [SATURATED]
               for registers in (old.registers, new.registers)):
            adders.append(Adder(prefix))
    if not adders:
        raise Failure(f"no register {SATURATED} with {', '.join(MASKS.values())} beside it in both netlists")
    return adders


def mask_nets(old, adder):
    """The routed netlist's QN net of each mask register, the complement of the patched RTL's register."""
    for mask, name in MASKS.items():
        key = f"register {adder.prefix}.{name}"
        nets = [net for net, leaf in old.leaf_keys.items() if leaf == key + "~"]
        if len(nets) != 1:
            raise Failure(f"{adder.prefix}: {len(nets)} inverted output nets of {name} in the routed netlist")
        adder.masks[mask] = nets[0]


# Logic levels from the registers, and the longest path of the loop through
# the stage to the loop's output registers, at one level a gate.
def levels(model, loop_roots, nets):
    arrival = {}
    for net in eco_cones.topological(nets, model.fanin, nets):
        fanin = [source for source in model.fanin(net) if source in nets]
        arrival[net] = 1 + max((arrival[source] for source in fanin), default=0) if net not in model.leaf_keys else 0
    loads = collections.defaultdict(list)
    for net in nets:
        for source in model.fanin(net):
            if source in nets:
                loads[source].append(net)
    remaining = {}
    for net in reversed(eco_cones.topological(nets, model.fanin, nets)):
        here = 0 if net in loop_roots else None
        for load in loads[net]:
            if remaining.get(load) is not None:
                here = max(here if here is not None else 0, remaining[load] + 1)
        remaining[net] = here
    longest = max(arrival[root] for root in loop_roots)
    critical = {net for net in nets if remaining.get(net) is not None and arrival[net] + remaining[net] == longest}
    return arrival, critical, longest


def stage_logic(model, adder):
    """Nets of the adder's last stage: the cones of its registers that read the stage's own registers."""
    nets = set()
    loop_roots = set()
    stage_keys = f"register {adder.prefix}.{STAGE}"
    for key, instance in model.registers.items():
        if not key.startswith(adder.prefix + ".") or "D" not in instance.pins:
            continue
        d = model.netlist.net(instance.pins["D"][0])
        gates, leaves = cone(model, d)
        if not any(leaf.rstrip("~").startswith(stage_keys) for leaf in leaves.values()):
            continue
        nets.update(gates)
        nets.update(leaves)
        if key.startswith(f"{adder.prefix}.{LOOP_OUTPUT}"):
            loop_roots.add(d)
    if not loop_roots:
        raise Failure(f"{adder.prefix}: no {LOOP_OUTPUT} register reads the stage's registers")
    return nets, loop_roots


def find_tap(options, old, new, adder, report):
    mask_keys = {mask: f"register {adder.prefix}.{name}" for mask, name in MASKS.items()}
    formula = Formula()
    new_expression = formula.net(new, adder.new_d)
    old_expression = formula.net(old, adder.old_d)
    for key in mask_keys.values():
        formula.leaf(key)
    generator = random.Random(f"{options.seed}:{adder.prefix}")
    solutions = models(options.solver, formula, f"(distinct {new_expression} {old_expression})",
                       options.solutions, generator)
    if not solutions:
        raise Failure(f"{adder.prefix}: the patched D of {SATURATED} cannot differ from the routed one")
    symbols = {key: symbol for key, symbol in formula.symbols.items()}
    patterns = Patterns(f"{options.seed}:{adder.prefix}", 64 * options.words, solutions, symbols)

    nets, loop_roots = stage_logic(old, adder)
    old_values = patterns.values(old, sorted(nets | {adder.old_d}))
    new_values = patterns.values(new, [adder.new_d])
    mask = patterns.mask
    special = patterns.word(mask_keys["inf"]) | patterns.word(mask_keys["nan"]) | patterns.word(mask_keys["int"])
    floating = mask ^ special
    new_d = new_values[adder.new_d]
    old_d = old_values[adder.old_d]
    if (new_d ^ old_d) & special:
        raise Failure(f"{adder.prefix}: the patched D differs from the old one where {', '.join(MASKS.values())}"
                      " mask the overflow term")
    differing = bin(new_d ^ old_d).count("1")

    arrival, critical, longest = levels(old, loop_roots, nets)
    fanout = {net: len(old.loads.get(net, [])) for net in nets}
    for net in sorted(nets):
        if net in old.clock_nets:
            continue
        for inverted in (False, True):
            value = old_values[net] ^ (mask if inverted else 0)
            if old_d | (value & floating) == new_d:
                adder.candidates.append({"net": net, "inverted": inverted, "level": arrival[net],
                                         "critical": net in critical, "loads": fanout[net], "proof": None})
    # The most registered tap first, counting the spare inverter that a
    # complement needs, then one off the loop's longest path.
    adder.candidates.sort(key=lambda item: (item["level"] + item["inverted"], item["critical"], item["inverted"],
                                            item["loads"], item["net"]))

    # PROOF
    # old D | (X & ~inf & ~nan & ~int) must equal the patched D for every
    # value of the leaves, not only on the signatures.
    terms = [formula.leaf(mask_keys[mask] + "~") for mask in ("inf", "nan", "int")]
    for candidate in adder.candidates:
        tap = formula.net(old, candidate["net"])
        if candidate["inverted"]:
            tap = f"(not {tap})"
        equation = formula.define(f"(or {old_expression} (and {tap} {' '.join(terms)}))")
        candidate["proof"] = proved_equal(options.solver, formula, new_expression, equation)
    proved = [candidate for candidate in adder.candidates if candidate["proof"]]
    if not proved:
        raise Failure(f"{adder.prefix}: no net of the stage gives the overflow term"
                      f" ({len(adder.candidates)} matched the signatures, none was proved)")
    if options.tap_rank > len(proved):
        raise Failure(f"{adder.prefix}: {len(proved)} proved taps, none of rank {options.tap_rank}")
    adder.tap = proved[options.tap_rank - 1]
    report.append(f"  signatures        {patterns.random_bits} random patterns and {len(solutions)} solutions,"
                  f" {differing} with the patched D unlike the old")
    report.append(f"  stage logic       {len(nets)} nets, loop path {longest} levels to {LOOP_OUTPUT}")
    return formula, new_expression, old_expression


# SPARES
class Spares:
    def __init__(self, old, record, settings, places):
        self.old = old
        self.places = places
        level = record["level"]
        self.queries = settings.get(level, {}).get("clusters", [])
        self.clusters = {}
        self.free = {}             # spare -> (master, cluster)
        self.ties = {}             # cluster -> tie-low net
        for cluster in record["clusters"]:
            name = cluster["name"]
            self.clusters[name] = cluster
            tie = old.netlist.instances.get(cluster["tie"])
            if tie is None:
                raise Failure(f"tie cell {cluster['tie']} of cluster {name} is not in the routed netlist")
            tie_cell = old.cell(tie)
            tie_net = old.netlist.net(tie.pins[tie_cell.outputs[0]][0])
            self.ties[name] = tie_net
            for cell_name in cluster["cells"]:
                if cell_name == cluster["tie"]:
                    continue
                instance = old.netlist.instances.get(cell_name)
                if instance is None:
                    raise Failure(f"spare {cell_name} of cluster {name} is not in the routed netlist")
                cell = old.cell(instance)
                if cell.state is not None or cell_name not in places:
                    continue
                inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
                if any(old.netlist.net(instance.pins[pin][0]) != tie_net if pin in instance.pins else True
                       for pin in inputs):
                    continue
                if any(pin in instance.pins and old.loads.get(old.netlist.net(instance.pins[pin][0]))
                       for pin in cell.outputs):
                    continue
                self.free[cell_name] = (instance.cell, name)

    def own_clusters(self, adder):
        names = [instance.name for key, instance in self.old.registers.items()
                 if key.startswith(f"{adder.prefix}.{STAGE}")]
        own = set()
        for query in self.queries:
            if any(glob_match(query[1], name) for name in names):
                count = query[3] if len(query) > 3 else 1
                own |= {query[0]} if count == 1 else {f"{query[0]}_{part}" for part in range(count)}
        own &= set(self.clusters)
        if not own:
            raise Failure(f"{adder.prefix}: no spare cluster of the settings serves the adder's last stage")
        return own

    def take(self, master, anchor, own, avoided):
        choices = [(cluster not in own, distance(self.places[name], anchor), name)
                   for name, (kind, cluster) in self.free.items() if kind == master and name not in avoided]
        if not choices:
            raise Failure(f"no free spare {master} is left")
        _, _, name = min(choices)
        cluster = self.free.pop(name)[1]
        return name, cluster


def centre_of(places, name):
    if name not in places:
        raise Failure(f"{name} has no place in the DEF")
    return places[name]


def driver_place(old, places, net):
    driver = old.drivers.get(net)
    if not driver or driver[0] in ("port", "const"):
        raise Failure(f"net {net} has no driving cell")
    return centre_of(places, driver[0].name)


def map_adder(options, old, spares, places, adder):
    # The tap reaches the recipe through a spare buffer where it is
    # isolated, and through a spare inverter where only its complement gives
    # the term.
    chain = "tap"
    recipe = []
    if options.isolate:
        recipe.append(("tap_buffer", BUFFER, {"A": chain}))
        chain = "tap_buffer"
    if adder.tap["inverted"]:
        recipe.append(("tap_inverted", INVERTER, {"A": chain}))
        chain = "tap_inverted"
    for signal, master, pins in RECIPES[options.recipe]:
        recipe.append((signal, master, {pin: chain if source == "x" else source for pin, source in pins.items()}))

    sources = {"old_d": adder.old_d, "tap": adder.tap["net"]}
    sources.update({f"{mask}_n": net for mask, net in adder.masks.items()})
    flop_place = centre_of(places, adder.flop.name)
    own = spares.own_clusters(adder)
    # A spare goes nearest the mean of its drivers, and of the flop for the
    # last one. The spare that reads the tap goes nearest the tap's driver
    # alone, so that the loop's net gains the least wire.
    placed = {}
    for signal, master, pins in recipe:
        points = []
        for input_signal in pins.values():
            if input_signal in placed:
                points.append(placed[input_signal])
            else:
                points.append(driver_place(old, places, sources[input_signal]))
        if signal == "saturated_d":
            points.append(flop_place)
        if "tap" in pins.values():
            points = [driver_place(old, places, sources["tap"])]
        anchor = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        spare, cluster = spares.take(master, anchor, own, options.avoid)
        placed[signal] = centre_of(places, spare)
        adder.gates.append((signal, master, pins, spare, cluster))

    # Nets: a new one for each spare output, named after the adder and the
    # signal, and the old D net taken off the flop.
    for signal, master, pins, spare, cluster in adder.gates:
        adder.nets[signal] = f"{adder.prefix}.eco2_{signal}"
        adder.new_nets.append(adder.nets[signal])
    adder.nets.update(sources)
    changed = {adder.old_d, adder.tap["net"]} | {adder.nets[signal] for _, _, pins, _, _ in adder.gates
                                                 for signal in pins.values() if signal in sources}
    changed |= {spares.ties[cluster] for _, _, _, _, cluster in adder.gates}
    adder.changed_nets = sorted(changed)
    adder.new_nets_of_signal = {signal for signal, _, _, _, _ in adder.gates}
    return own


def prove_recipe(options, old, adder, formula, new_expression):
    expressions = {signal: formula.net(old, net) for signal, net in adder.nets.items()
                   if signal in ("old_d", "tap", "inf_n", "nan_n", "int_n")}
    for signal, master, pins, spare, cluster in adder.gates:
        cell = old.cells[master]
        expressions[signal] = formula.gate(cell, {pin: expressions[source] for pin, source in pins.items()})
    if not proved_equal(options.solver, formula, new_expression, expressions["saturated_d"]):
        raise Failure(f"{adder.prefix}: the recipe of spares is not the patched D of {SATURATED}")


# REVISION CELLS
# Tie cells of one parent, one high and one low, are a revision bit. The
# patched netlist names the one that drives each bit.
def revision_pairs(model):
    pairs = collections.defaultdict(dict)
    for instance in model.netlist.instances.values():
        cell = model.cell(instance)
        if cell.state is not None or len(cell.outputs) != 1 or cell.functions.get(cell.outputs[0]) not in ("0", "1"):
            continue
        parent, _, _ = instance.name.rpartition(".")
        if parent:
            pairs[parent][cell.functions[cell.outputs[0]]] = instance
    return {parent: pair for parent, pair in pairs.items() if set(pair) == {"0", "1"}}


def chosen(model, pair, parent):
    driving = []
    for value, instance in pair.items():
        pin = model.cell(instance).outputs[0]
        if pin in instance.pins and model.loads.get(model.netlist.net(instance.pins[pin][0])):
            driving.append(value)
    if len(driving) != 1:
        raise Failure(f"revision bit {parent}: {len(driving)} of its two tie cells drive a load")
    return driving[0]


def restrap(old, new):
    new_pairs = revision_pairs(new)
    old_pairs = revision_pairs(old)
    if not new_pairs:
        raise Failure("no revision bit of two tie cells in the patched netlist")
    straps = []
    for parent in sorted(new_pairs):
        if parent not in old_pairs:
            raise Failure(f"revision bit {parent} is not in the routed netlist")
        want = chosen(new, new_pairs[parent], parent)
        have = chosen(old, old_pairs[parent], parent)
        if want == have:
            straps.append((parent, have, None, None, []))
            continue
        source = old_pairs[parent][have]
        target = old_pairs[parent][want]
        source_net = old.netlist.net(source.pins[old.cell(source).outputs[0]][0])
        target_pin = old.cell(target).outputs[0]
        if target_pin not in target.pins:
            raise Failure(f"revision cell {target.name} has no net to take the loads")
        target_net = old.netlist.net(target.pins[target_pin][0])
        loads = [(instance.name, pin) for instance, pin in old.loads[source_net]]
        straps.append((parent, have, source_net, target_net, loads))
    return straps


# END POINTS
# Every end point that simulation finds changed must be a saturated flop of
# an adder or read a re-strapped revision bit.
def changed_end_points(old, new):
    changed = []
    missing = []
    for key, net in sorted(new.end_points.items()):
        if key not in old.end_points:
            missing.append(key)
        elif new.values[net] != old.values[old.end_points[key]]:
            changed.append(key)
    if missing:
        raise Failure(f"end points of the patched netlist that the routed one lacks: {missing[:10]}")
    return changed


# OUTPUT
def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, cells, adders, straps, touched, ceiling, used):
    odb = eco_cones.odb_name
    end_points = " ".join(f"[list {tcl_word(odb(adder.flop.name))} D]" for adder in adders)
    taps = " ".join(tcl_word(odb(adder.tap["net"])) for adder in adders)
    spares = " ".join(tcl_word(odb(gate[3])) for adder in adders for gate in adder.gates)
    record = " ".join(f"{tcl_word(odb(entry['cell']))} [list "
                      + " ".join(f"{pin} {tcl_word(net)}" for pin, net in entry["pins"].items()) + "]"
                      for entry in used)
    lines = [
        f"set eco_end_points [list {end_points}]",
        f"set eco_taps [list {taps}]",
        f"set eco_spares [list {spares}]",
        "set eco_touched_nets [list " + " ".join(tcl_word(odb(net)) for net in sorted(touched)) + "]",
        f"set eco_net_ceiling {ceiling}",
        f"set eco_record [list {record}]",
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
        "# The dont_touch flags of the cell and of both nets are cleared only",
        "# while the pin moves, since odb refuses to move a pin under them.",
        "proc eco_rewire {inst_name pin net} {",
        "  set inst [eco_inst $inst_name]",
        "  set iterm [$inst findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"No pin $pin on $inst_name\"",
        "  }",
        "  set old [$iterm getNet]",
        "  set flags [list [$inst isDoNotTouch] [$net isDoNotTouch]]",
        "  $inst setDoNotTouch 0",
        "  $net setDoNotTouch 0",
        "  if {$old ne \"NULL\"} {",
        "    set old_flag [$old isDoNotTouch]",
        "    $old setDoNotTouch 0",
        "    $iterm disconnect",
        "    $old setDoNotTouch $old_flag",
        "  }",
        "  $iterm connect $net",
        "  $inst setDoNotTouch [lindex $flags 0]",
        "  $net setDoNotTouch [lindex $flags 1]",
        "}",
        "",
        "proc eco_apply {} {",
        "  set block [ord::get_db_block]",
    ]
    for adder in adders:
        lines += ["", f"  # ADDER {adder.prefix}"]
        for signal, master, pins, spare, cluster in adder.gates:
            lines.append(f"  set new_net({signal}) [odb::dbNet_create $block {tcl_word(odb(adder.nets[signal]))}]")
        for signal, master, pins, spare, cluster in adder.gates:
            for pin, source in pins.items():
                reference = f"$new_net({source})" if source in adder.new_nets_of_signal \
                    else f"[eco_net {tcl_word(odb(adder.nets[source]))}]"
                lines.append(f"  eco_rewire {tcl_word(odb(spare))} {pin} {reference}")
            lines.append(f"  eco_rewire {tcl_word(odb(spare))} {cells[master].outputs[0]} $new_net({signal})")
        lines.append(f"  eco_rewire {tcl_word(odb(adder.flop.name))} D $new_net(saturated_d)")
    lines += ["", "  # REVISION BITS"]
    for parent, have, source_net, target_net, loads in straps:
        for instance, pin in loads:
            lines.append(f"  eco_rewire {tcl_word(odb(instance))} {pin} [eco_net {tcl_word(odb(target_net))}]")
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Map ECO 2's overflow term onto free spares of the routed tile.")
    parser.add_argument("--old", required=True, help="gate netlist of the routed spare base")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, for the places of cells")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare record of the spare base's placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--record", required=True, help="record of the used spares to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--recipe", choices=sorted(RECIPES), default="nand")
    parser.add_argument("--isolate", action="store_true", help="buffer the tap with a spare BUFx4")
    parser.add_argument("--tap-rank", type=int, default=1, help="take the proved tap of this rank")
    parser.add_argument("--avoid", action="append", default=[], help="spare not to use")
    parser.add_argument("--allowance", type=float, default=0.25,
                        help="share of the touched nets that the router may reroute beside them")
    parser.add_argument("--words", type=int, default=64, help="random 64-bit words a signature")
    parser.add_argument("--solutions", type=int, default=256, help="solutions a signature of an adder")
    parser.add_argument("--seed", default="eco2")
    parser.add_argument("--solver", default="z3")
    options = parser.parse_args()

    try:
        solver = shutil.which(options.solver)
        if solver is None:
            raise Failure(f"no SMT solver {options.solver}")
        options.solver = solver
        return run(options)
    except (OSError, KeyError, ValueError, subprocess.SubprocessError, tomllib.TOMLDecodeError,
            check_spares.Failure, Failure) as error:
        print(f"eco2_map: FAIL ({type(error).__name__}: {error})", file=sys.stderr)
        return 1


def run(options):
    cells = eco_cones.read_liberty(options.liberty)
    width = 64 * options.words
    scan_outputs = [r"scan_out\[\d+\]"]
    old = eco_cones.Model(eco_cones.Netlist(options.old), cells, width, options.seed, lambda name: name, scan_outputs)
    new = eco_cones.Model(eco_cones.Netlist(options.new), cells, width, options.seed, lambda name: name, scan_outputs)
    old.simulate()
    new.simulate()
    places = read_places(options.def_file, options.lef)
    record = json.loads(pathlib.Path(options.spares).read_text())
    settings = tomllib.loads(pathlib.Path(options.settings).read_text())["spares"]
    spares = Spares(old, record, settings, places)
    report = [
        f"routed netlist   {options.old}",
        f"patched netlist  {options.new}",
        f"spare record     {options.spares}",
        f"recipe           {options.recipe}{', tap buffered' if options.isolate else ''}"
        f", tap of rank {options.tap_rank}" + (f", avoiding {' '.join(options.avoid)}" if options.avoid else ""),
        f"free spares      {len(spares.free)} logic spares in {len(spares.clusters)} clusters",
        "",
        "A tap candidate is a net of the adder's last stage whose signature gives the overflow term. Each is",
        "listed with its polarity, its logic levels from the registers, its loads and whether it lies on the",
        "loop's longest path at one level a gate, and is then proved or refuted by the SMT solver. Distances",
        "are in um between cell centres, Manhattan, from each spare to its drivers and its load.",
        "",
    ]

    # END POINTS AND REVISION
    straps = restrap(old, new)
    strapped = {source for _, _, source, _, _ in straps if source}
    changed = changed_end_points(old, new)

    # ADDERS
    adders = find_adders(old, new)
    for adder in adders:
        adder.flop = old.registers[f"{adder.prefix}.{SATURATED}"]
        adder.old_d = old.end_points[f"register {adder.prefix}.{SATURATED}"]
        adder.new_d = new.end_points[f"register {adder.prefix}.{SATURATED}"]
        mask_nets(old, adder)
    saturated = {f"register {adder.prefix}.{SATURATED}" for adder in adders}
    unexplained = []
    for key in changed:
        if key in saturated:
            continue
        gates, _ = cone(old, old.end_points[key])
        if not strapped & set(gates):
            unexplained.append(key)
    if unexplained:
        raise Failure(f"changed end points that are neither a {SATURATED} flop nor a revision read: {unexplained[:10]}")

    for adder in adders:
        report.append(f"ADDER {adder.prefix}")
        formula, new_expression, _ = find_tap(options, old, new, adder, report)
        for mask, name in MASKS.items():
            report.append(f"  {name + ' QN':17} {adder.masks[mask]}")
        report.append(f"  old D             {adder.old_d}")
        report.append(f"  tap candidates    {len(adder.candidates)} by signature,"
                      f" {sum(1 for item in adder.candidates if item['proof'])} proved")
        for item in adder.candidates:
            mark = "*" if item is adder.tap else " "
            report.append(f"   {mark} {item['net']:40} {'inverted' if item['inverted'] else 'true':8}"
                          f" level {item['level']:2} loads {item['loads']:2}"
                          f" {'loop critical' if item['critical'] else 'off critical':13}"
                          f" {'proved' if item['proof'] else 'refuted'}")
        own = map_adder(options, old, spares, places, adder)
        prove_recipe(options, old, adder, formula, new_expression)
        report.append(f"  own clusters      {' '.join(sorted(own))}")
        report.append("  spares (proved equal to the patched D)")
        for signal, master, pins, spare, cluster in adder.gates:
            place = places[spare]
            inputs = []
            for pin, source in pins.items():
                if source in adder.new_nets_of_signal:
                    origin = next(gate[3] for gate in adder.gates if gate[0] == source)
                else:
                    origin = old.drivers[adder.nets[source]][0].name
                inputs.append(f"{pin}<-{source} {distance(place, places[origin]):.1f}")
            loads = [gate[3] for gate in adder.gates if signal in gate[2].values()]
            if signal == "saturated_d":
                loads = [adder.flop.name]
            outputs = " ".join(f"{distance(place, places[load]):.1f}" for load in loads)
            report.append(f"    {signal:15} {spare:38} {cluster:20} at ({place[0]:.2f}, {place[1]:.2f})"
                          f" inputs {', '.join(inputs)}; load {outputs} um")
        report.append("")

    # REVISION
    report.append("REVISION BITS")
    for parent, have, source_net, target_net, loads in straps:
        kind = {"1": "high", "0": "low"}
        if source_net is None:
            report.append(f"  {parent}: kept on the {kind[have]} cell")
        else:
            other = "0" if have == "1" else "1"
            report.append(f"  {parent}: {len(loads)} loads move from the {kind[have]} cell's {source_net}"
                          f" to the {kind[other]} cell's {target_net}")
    report.append("")

    # NETS AND CEILING
    # Each adder routes the new nets of its spares and the nets whose pins
    # change. Each re-strapped bit routes both its nets. The allowance covers
    # wires of other nets that the detailed router moves to clear a short.
    touched = set()
    for adder in adders:
        touched |= set(adder.new_nets) | set(adder.changed_nets)
    revision_nets = {net for _, _, source, target, _ in straps if source for net in (source, target)}
    touched |= revision_nets
    allowance = int(-(-len(touched) * options.allowance // 1))
    ceiling = len(touched) + allowance
    used = []
    for adder in adders:
        for signal, master, pins, spare, cluster in adder.gates:
            connections = {pin: adder.nets[source] for pin, source in pins.items()}
            connections[old.cells[master].outputs[0]] = adder.nets[signal]
            used.append({"cell": spare, "master": master, "cluster": cluster, "adder": adder.prefix,
                         "signal": signal, "pins": connections})
    write_tcl(options.tcl, old.cells, adders, straps, touched, ceiling, used)
    ceiling_lines = ["NETS REROUTED (CEILING SET BEFORE ROUTING)"]
    for adder in adders:
        ceiling_lines.append(f"  {adder.prefix:36} {len(adder.new_nets)} new,"
                             f" {len(adder.changed_nets)} with changed pins")
    ceiling_lines.append(f"  {'revision bits':36} {len(revision_nets)} with changed pins")
    ceiling_lines.append(f"  {'touched':36} {len(touched)}")
    ceiling_lines.append(f"  {'allowance':36} {allowance} ({options.allowance:.0%} of the touched nets, for wires"
                         " the router moves aside)")
    ceiling_lines.append(f"  {'ceiling':36} {ceiling}")
    print("\n".join(ceiling_lines))
    report += ceiling_lines + [""]
    roles = {}
    for adder in adders:
        for signal, net in adder.nets.items():
            kind = "new net" if net in adder.new_nets else "gains a spare input"
            roles.setdefault(net, f"{kind}, {signal} of {adder.prefix}")
        roles[adder.old_d] = f"leaves the flop's D for a spare input, old D of {adder.prefix}"
        for signal, master, pins, spare, cluster in adder.gates:
            roles.setdefault(spares.ties[cluster], f"loses spare inputs, tie-low of cluster {cluster}")
    for parent, have, source, target, loads in straps:
        if source:
            roles[source] = f"loses its loads, revision bit {parent}"
            roles[target] = f"takes the loads, revision bit {parent}"
    report.append("NETS TOUCHED")
    report += [f"  {net:52} {roles[net]}" for net in sorted(touched)]
    report.append("")
    report.append("END POINTS THAT RANDOM WORDS FIND CHANGED (THE SATURATED FLOPS NEED THE SOLVER'S PATTERNS)")
    report += [f"  {key}" for key in changed]
    pathlib.Path(options.report).write_text("\n".join(report) + "\n")
    pathlib.Path(options.record).write_text(json.dumps(used, indent=2) + "\n")


    spare_count = sum(len(adder.gates) for adder in adders)
    print(f"eco2_map: {len(adders)} adders, {spare_count} spares, "
          f"{sum(1 for strap in straps if strap[2])} revision bits re-strapped, "
          f"{len(touched)} nets touched, ceiling {ceiling}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
