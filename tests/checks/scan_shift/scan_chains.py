#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TILES = ["u_tile_w0", "u_tile_e0", "u_tile_w1", "u_tile_e1",
         "u_tile_w2", "u_tile_e2", "u_tile_w3", "u_tile_e3"]
BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|HB)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
UNSTABLE_END = "sync_stage1"


# NETLIST READER

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|\S")
    return pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.widths = {}         # name -> (msb, lsb) of every bus
        self.instances = {}      # name -> (cell, {pin: [bits]})
        self.assigns = []        # (left bit, right bit)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    words = tokens(Path(path).read_text())
    modules = {}
    position = 0

    def expression():
        nonlocal position
        if words[position] == "{":
            position += 1
            bits = []
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                bits += expression()
            position += 1
            return bits
        word = words[position]
        position += 1
        if re.match(r"\d+'", word):
            base = word.split("'")[1][0].lower()
            width = int(word.split("'")[0])
            digits = word.split("'")[1][1:].replace("_", "")
            if base == "b":
                value = digits.rjust(width, "0")[-width:]
            else:
                value = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:].rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in value]
        if position < len(words) and words[position] == "[":
            first = int(words[position + 1])
            if words[position + 2] == ":":
                last = int(words[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{word}[{index}]" for index in range(first, last + step, step)]
            position += 3
            return [f"{word}[{first}]"]
        return module.bits(word)

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        modules[module.name] = module
        while words[position] != ";":
            position += 1
        position += 1

        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if words[position] == "[":
                    msb, lsb = int(words[position + 1]), int(words[position + 3])
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = words[position]
                        if msb is not None:
                            module.widths[name] = (msb, lsb)
                        if word != "wire":
                            module.ports[name] = (word, msb, lsb)
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                module.assigns += list(zip(left, right))
                position += 1
            else:
                cell, name = words[position], words[position + 1]
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    pin = words[position + 1]
                    position += 3
                    pins[pin] = [] if words[position] == ")" else expression()
                    position += 1
                instance_name = name[1:] if name.startswith("\\") else name
                module.instances[instance_name] = (cell, pins)
                position += 2
        position += 1
    return modules


# CHAIN TRACE

class Graph:
    """Scan connectivity of one netlist: which scan elements each net reaches."""

    def __init__(self, module, tile_chains, tile_outputs=()):
        self.module = module
        self.tile_chains = tile_chains
        self.loads = defaultdict(list)
        self.drivers = {}
        self.flops = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if pin in OUTPUT_PINS or (cell in tile_chains and pin in tile_outputs):
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
            if SCAN_FLOP.match(cell):
                self.flops[name] = cell
        for left, right in module.assigns:
            self.loads[right].append(("=", left, 0))
            self.drivers[left] = ("=", right, 0)

    def sinks(self, net):
        """Scan elements fed from net through buffers, inverters and assigns."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"scan_out\[\d+\]$", net):
                found.append(("port", net, inverted))
            for name, pin, index in self.loads.get(net, []):
                if name == "=":
                    stack.append((pin, inverted))
                    continue
                cell, pins = self.module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif cell in self.tile_chains and pin == "scan_in":
                    width = len(pins["scan_in"])
                    found.append(("tile", (name, width - 1 - index), inverted))
                elif BUFFER.match(cell) and pin == "A" and pins.get("Y"):
                    stack.append((pins["Y"][0], inverted ^ cell.startswith("INV")))
        return found

    def clock_port(self, net):
        for _ in range(64):
            if net in ("clk", "ring_clk"):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return "?"
            name, pin, _ = driver
            if name == "=":
                net = pin
                continue
            cell, pins = self.module.instances[name]
            if not CLOCK_CELL.match(cell):
                return "?"
            net = (pins.get("CLK") or pins.get("A") or ["?"])[0]
        return "?"

    def output_of(self, kind, element):
        if kind == "flop":
            cell, pins = self.module.instances[element]
            return (pins.get("QN") or pins.get("Q"))[0], "QN" in pins
        name, chain = element
        cell, pins = self.module.instances[name]
        bits = pins["scan_out"]
        return bits[len(bits) - 1 - chain], self.tile_chains[cell][chain]["inverted"]

    def trace(self, chain):
        result = {"chain": chain, "elements": [], "flops": 0, "inverted": False,
                  "domains": set(), "fault": None}
        net = f"scan_in[{chain}]"
        on_chain = set()
        while True:
            found = self.sinks(net)
            if len(found) != 1:
                where = result["elements"][-1][1] if result["elements"] else net
                result["fault"] = (f"ends after {where}" if not found else
                                   f"forks after {where} into {len(found)} elements")
                return result
            kind, element, inverted = found[0]
            result["inverted"] ^= bool(inverted)
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    result["fault"] = f"reaches {element}"
                return result
            if element in on_chain:
                result["fault"] = f"loops at {element}"
                return result
            on_chain.add(element)
            result["elements"].append((kind, element))
            net, inverting = self.output_of(kind, element)
            result["inverted"] ^= bool(inverting)
            if kind == "flop":
                result["flops"] += 1
                result["domains"].add(self.clock_port(self.module.instances[element][1]["CLK"][0]))
            else:
                tile = self.tile_chains[self.module.instances[element[0]][0]][element[1]]
                result["flops"] += tile["flops"]
                result["domains"] |= tile["domains"]


def trace_level(module, tile_chains, tile_outputs=()):
    graph = Graph(module, tile_chains, tile_outputs)
    chain_count = len(module.bits("scan_in"))
    chains = [graph.trace(chain) for chain in range(chain_count)]
    covered = {element for chain in chains for kind, element in chain["elements"] if kind == "flop"}
    missing = sorted(set(graph.flops) - covered)
    return chains, missing, graph


def stranded_buffers(module, graph):
    """Buffers and inverters with an undriven input or without a load."""
    inputs = {bit for name, (direction, _, _) in module.ports.items() if direction == "input" for bit in module.bits(name)}
    outputs = {bit for name, (direction, _, _) in module.ports.items() if direction == "output" for bit in module.bits(name)}
    stranded = []
    for name, (cell, pins) in module.instances.items():
        if not BUFFER.match(cell):
            continue
        source = (pins.get("A") or [""])[0]
        target = (pins.get("Y") or [""])[0]
        if (source not in graph.drivers and source not in inputs) or \
           (not graph.loads.get(target) and target not in outputs):
            stranded.append(name)
    return stranded


def last_flop(chain, tile_chains, module):
    kind, element = chain["elements"][-1]
    if kind == "flop":
        return element
    cell = module.instances[element[0]][0]
    return f"{element[0]}/{tile_chains[cell][element[1]]['last']}"


# COMMANDS

def expect(arguments):
    modules = read_netlist(arguments.netlist)
    tile_chains = {}
    if arguments.tile_netlist:
        tile_modules = read_netlist(arguments.tile_netlist)
        tile_module = tile_modules["mve_tile"]
        chains, missing, _ = trace_level(tile_module, {})
        if missing or any(chain["fault"] for chain in chains):
            print("scan chains: the tile netlist has faulty chains, run the tile level first")
            return 1
        tile_chains["mve_tile"] = {chain["chain"]: {"flops": chain["flops"], "inverted": chain["inverted"],
                                                    "domains": chain["domains"],
                                                    "last": last_flop(chain, {}, tile_module)}
                                   for chain in chains}
    module = modules[arguments.top]
    tile_outputs = set()
    if arguments.tile_netlist:
        tile_outputs = {name for name, (direction, _, _) in tile_module.ports.items() if direction == "output"}
    chains, missing, graph = trace_level(module, tile_chains, tile_outputs)

    status = 0
    print("chain  length  inverted  domain       elements  last flop")
    for chain in chains:
        domains = ",".join(sorted(chain["domains"])) or "-"
        last = last_flop(chain, tile_chains, module) if chain["elements"] else "-"
        print(f"{chain['chain']:5d}  {chain['flops']:6d}  {int(chain['inverted']):8d}  {domains:11s}  "
              f"{len(chain['elements']):8d}  {last}")
        if chain["fault"]:
            print(f"  FAULT chain {chain['chain']} {chain['fault']}")
            status = 1
        elif chain["flops"] == 0:
            print(f"  FAULT chain {chain['chain']} holds no flop")
            status = 1
        domain = "ring_clk" if chain["chain"] % 8 == 7 else "clk"
        if chain["domains"] and chain["domains"] != {domain}:
            print(f"  FAULT chain {chain['chain']} holds flops of {domains}, planned {domain} only")
            status = 1
        if tile_chains and not chain["fault"]:
            kinds = "".join("f" if kind == "flop" else "t" for kind, _ in chain["elements"])
            first = 0 if chain["chain"] < 8 else 4
            tiles = [element for kind, element in chain["elements"] if kind == "tile"]
            if tiles != [(tile, chain["chain"] % 8) for tile in TILES[first:first + 4]] or "tf" in kinds:
                print(f"  FAULT chain {chain['chain']} does not pass its own flops and then its four tiles in order")
                status = 1
        if UNSTABLE_END in last:
            print(f"  WARNING chain {chain['chain']} ends on a synchronizer's first stage")
    if missing:
        print(f"FAULT {len(missing)} scan flops on no chain, such as {missing[0]}")
        status = 1
    stranded = stranded_buffers(module, graph)
    if stranded:
        print(f"WARNING {len(stranded)} buffers and inverters have an undriven input or no load, "
              f"such as {', '.join(sorted(stranded)[:3])}")

    lengths = [chain["flops"] for chain in chains if chain["domains"] == {"clk"}]
    if lengths:
        print(f"clk chains: {min(lengths)} to {max(lengths)} flops")
    with open(arguments.plusargs, "w") as plusargs:
        for chain in chains:
            length = 0 if chain["fault"] else chain["flops"]
            plusargs.write(f"+length{chain['chain']}={length} +inverted{chain['chain']}={int(chain['inverted'])}\n")
    return status


def break_chain(arguments):
    """Write a copy in which one element of a chain, by default the middle one,
    takes the input of its predecessor, which drops the predecessor from the chain."""
    modules = read_netlist(arguments.netlist)
    module = modules[arguments.top]
    tile_chains = {}
    if arguments.top != "mve_tile":
        tile_chains["mve_tile"] = defaultdict(lambda: {"flops": 0, "inverted": False, "domains": set(), "last": ""})
    graph = Graph(module, tile_chains)
    chain = graph.trace(arguments.chain)
    elements = chain["elements"]
    middle = arguments.element - 1 if arguments.element else len(elements) // 2
    if middle < 1 or middle >= len(elements):
        print(f"scan chains: chain {arguments.chain} has no element to break there")
        return 1
    kind, element = elements[middle]
    name = element if kind == "flop" else element[0]
    pin = "SI" if kind == "flop" else "scan_in"
    cell, pins = module.instances[name]
    old = pins[pin][0] if kind == "flop" else pins[pin][len(pins[pin]) - 1 - element[1]]
    before_kind, before = elements[middle - 1]
    before_name = before if before_kind == "flop" else before[0]
    before_pins = module.instances[before_name][1]
    before_pin = "SI" if before_kind == "flop" else "scan_in"
    new = (before_pins[before_pin][0] if before_kind == "flop"
           else before_pins[before_pin][len(before_pins[before_pin]) - 1 - before[1]])
    written = new + " " if new.startswith("\\") else new

    text = Path(arguments.netlist).read_text()
    escaped = ("\\" + name + " ") if not re.match(r"^[A-Za-z_]\w*$", name) else name
    start = text.index(f" {escaped} (") if f" {escaped} (" in text else text.index(f" {escaped}(")
    end = text.index(";", start)
    statement = text[start:end]
    if kind == "flop":
        changed = re.sub(rf"\.SI\(\s*{re.escape(old)}\s*\)", lambda _: f".SI({written})", statement)
    else:
        opening = statement.index(".scan_in(")
        closing = statement.index(")", opening)
        bits = [bit + " " if bit.startswith("\\") else bit for bit in pins[pin]]
        bits[len(bits) - 1 - element[1]] = written
        changed = statement[:opening] + ".scan_in({" + ",\n    ".join(bits) + "}" + statement[closing:]
    if changed == statement:
        print(f"scan chains: could not rewrite the scan input of {name}")
        return 1
    Path(arguments.out).write_text(text[:start] + changed + text[end:])
    where = name if kind == "flop" else f"{name} scan_in[{element[1]}]"
    print(f"broken copy: chain {arguments.chain} element {middle + 1} of {len(elements)} ({where}) "
          f"now takes {new} in place of {old}")
    return 0


def cell_models(arguments):
    """Wrappers that give each low-threshold and super-low-threshold cell of
    the netlists the function of its regular-threshold twin, whose model is
    the kit's."""
    used = set()
    for netlist in arguments.netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_S?L)\s", Path(netlist).read_text(), flags=re.M))
    headers = {}
    for model in arguments.models:
        text = Path(model).read_text()
        for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);(.*?)^endmodule", text, flags=re.M | re.S):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), flags=re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports = [port.strip() for port in match.group(2).split(",")]
            headers[match.group(1)] = (ports, directions)
        # fill, decap and tap cells of a routed netlist
        for name in re.findall(r"^module\s+(\w+_ASAP7_75t_R)\s*;", text, flags=re.M):
            headers[name] = ([], {})

    with open(arguments.out, "w") as out:
        for cell in sorted(used):
            twin = cell.rsplit("_", 1)[0] + "_R"
            if twin not in headers:
                print(f"scan chains: no model for {twin}")
                return 1
            ports, directions = headers[twin]
            out.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"  {directions[port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            out.write(f"  {twin} u_cell ({connections});\n")
            out.write("endmodule\n\n")
    print(f"{len(used)} low-threshold cells mapped to their regular-threshold models")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expect")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--tile-netlist")
    command.add_argument("--plusargs", required=True)
    command.set_defaults(run=expect)

    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--element", type=int)
    command.add_argument("--out", required=True)
    command.set_defaults(run=break_chain)

    command = commands.add_parser("models")
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=cell_models)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
