#!/usr/bin/env python3

import argparse
import collections
import json
import math
import pathlib
import re
import sys
import tomllib

TRACE_DEPTH = 256
ROTATED = {"E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED", "COVER"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
CLOCK_GATES = ("ICG",)
SCAN_FLOPS = ("SDF",)
REVISION_PREFIX = "u_ring_node.u_revision_cells."
REVISION_BITS = 4
REVISION_MASTERS = {"high": "TIEHIx1_", "low": "TIELOx1_"}


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        definitions = False
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and macro is None:
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise Failure(f"{path}:{number}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise Failure(f"{path}:{number}: unparsed SIZE: {line.strip()}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
        if macro is not None:
            raise Failure(f"{path}: macro {macro['name']} has no END")
    if not macros:
        raise Failure("no macro in the LEF files")
    return macros


# DEF

def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\s*$(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise Failure(f"{path}: {name} holds {len(statements)} statements, its header says {match.group(1)}")
    for statement in statements:
        if not statement.startswith("- "):
            raise Failure(f"{path}: unparsed {name} statement: {statement[:80]}")
    return statements


def read_components(statements, path):
    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3:
            raise Failure(f"{path}: unparsed component: {statement[:80]}")
        component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Failure(f"{path}: unparsed component: {statement[:80]}")
            keyword = words[index + 1]
            if keyword in PLACED:
                place = words[index + 2:index + 7]
                if len(place) < 5 or place[0] != "(" or place[3] != ")":
                    raise Failure(f"{path}: unparsed placement: {statement[:80]}")
                component.update(status=keyword, x=int(place[1]), y=int(place[2]), orient=place[4])
                index += 7
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        components[plain(words[1])] = component
    return components


def read_pins(statements, path):
    ports = {}
    for statement in statements:
        words = statement.split()
        name = plain(words[1])
        net = direction = None
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] == "NET":
                net = plain(words[index + 2])
            elif word == "+" and words[index + 1] == "DIRECTION":
                direction = words[index + 2]
        if direction is None:
            raise Failure(f"{path}: port {name} has no direction")
        ports[name] = {"net": net or name, "direction": direction}
    return ports


def read_nets(statements, path):
    nets = {}
    for statement in statements:
        options = re.search(r"\s\+\s", statement)
        words = (statement[:options.start()] if options else statement).split()
        connections = []
        index = 2
        while index < len(words):
            group = words[index:index + 4]
            if len(group) < 4 or group[0] != "(" or group[3] != ")" or group[1] == "*":
                raise Failure(f"{path}: unparsed net: {statement[:80]}")
            connections.append((plain(group[1]), group[2]))
            index += 4
        nets[plain(words[1])] = connections
    return nets


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS")
    return {
        "units": int(units.group(1)),
        "components": read_components(section(text, "COMPONENTS", path), path),
        "ports": read_pins(section(text, "PINS", path), path),
        "nets": read_nets(section(text, "NETS", path), path),
    }


# NETLIST

class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.units = design["units"]
        self.macros = macros
        for name, component in self.components.items():
            if component["master"] not in macros:
                raise Failure(f"cell {name} has master {component['master']}, which no LEF holds")
        self.pin_net = collections.defaultdict(dict)
        self.port_of_net = collections.defaultdict(list)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise Failure(f"net {net} names port {pin}, which PINS does not hold")
                    self.port_of_net[net].append(pin)
                    continue
                self.direction(instance, pin)
                self.pin_net[instance][pin] = net

    def master(self, instance):
        return self.macros[self.components[instance]["master"]]

    def direction(self, instance, pin):
        if instance not in self.components:
            raise Failure(f"a net names cell {instance}, which COMPONENTS does not hold")
        pins = self.master(instance)["pins"]
        if pin not in pins:
            raise Failure(f"cell {instance} ({self.components[instance]['master']}) has no pin {pin}")
        if pins[pin]["direction"] is None:
            raise Failure(f"pin {pin} of {self.components[instance]['master']} has no direction")
        return pins[pin]["direction"]

    def net_of(self, instance, pin):
        return self.pin_net.get(instance, {}).get(pin)

    def signal_pins(self, instance, direction):
        return [name for name, pin in self.master(instance)["pins"].items()
                if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK")]

    def drivers(self, net):
        found = [("port", port) for port in self.port_of_net.get(net, [])
                 if self.ports[port]["direction"] == "INPUT"]
        found += [(instance, pin) for instance, pin in self.nets.get(net, [])
                  if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]
        return found

    def loads(self, net):
        found = [("port", port) for port in self.port_of_net.get(net, [])
                 if self.ports[port]["direction"] != "INPUT"]
        found += [(instance, pin) for instance, pin in self.nets.get(net, [])
                  if instance != "PIN" and self.direction(instance, pin) != "OUTPUT"]
        return found

    def others_on(self, net, instance, pin):
        return [end for end in self.nets.get(net, []) if end != (instance, pin)]

    def kind(self, instance, prefixes):
        return self.components[instance]["master"].startswith(prefixes)

    def centre(self, instance):
        component = self.components[instance]
        width, height = self.master(instance)["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        return (component["x"] / self.units + width / 2, component["y"] / self.units + height / 2)

    # The source of a net back through the given cells, as a port name or a
    # (cell, pin) that is none of them.
    def source(self, net, passes):
        for _ in range(TRACE_DEPTH):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "port":
                return ("port", pin), None
            master = self.components[instance]["master"]
            through = next((input_pin for prefixes, input_pin in passes if master.startswith(prefixes)), None)
            if through is None:
                return (instance, pin), None
            net = self.net_of(instance, through)
            if net is None:
                return None, f"input {through} of {instance} is unconnected"
        return None, f"no source within {TRACE_DEPTH} cells"

    # Every load reached from a net forward through buffers.
    def sinks(self, net):
        found, pending, seen = [], [net], set()
        while pending and len(seen) < TRACE_DEPTH:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance != "port" and self.kind(instance, BUFFERS):
                    output = self.net_of(instance, self.signal_pins(instance, "OUTPUT")[0])
                    if output is not None:
                        pending.append(output)
                else:
                    found.append((instance, pin))
        return found


# CHECKS

class Checker:
    def __init__(self):
        self.findings = collections.Counter()

    def fail(self, kind, text):
        self.findings[kind] += 1
        print(f"spare check: {kind} {text}")


def describe(source, problem):
    if source is None:
        return problem
    return f"port {source[1]}" if source[0] == "port" else f"{source[0]} pin {source[1]}"


def is_scan_input(netlist, end):
    instance, pin = end
    if instance == "port":
        return pin.startswith("scan_out[")
    if netlist.kind(instance, SCAN_FLOPS):
        return pin == "SI"
    return netlist.master(instance)["class"] == "BLOCK" and pin.startswith("scan_in[")


def is_scan_output(netlist, end):
    instance, pin = end
    if instance == "port":
        return pin.startswith("scan_in[")
    if netlist.kind(instance, SCAN_FLOPS):
        return pin == "QN"
    return netlist.master(instance)["class"] == "BLOCK" and pin.startswith("scan_out[")


def check_logic_spare(checker, netlist, cell, tie_net):
    for pin in netlist.signal_pins(cell, "INPUT"):
        net = netlist.net_of(cell, pin)
        if net is None:
            checker.fail("floating", f"{cell}: input {pin} is unconnected")
        elif net != tie_net:
            checker.fail("pin", f"{cell}: input {pin} is on {net}, not on the tie-low net {tie_net}")
    for pin in netlist.signal_pins(cell, "OUTPUT"):
        net = netlist.net_of(cell, pin)
        if net is not None and (netlist.others_on(net, cell, pin) or netlist.port_of_net.get(net)):
            checker.fail("pin", f"{cell}: output {pin} drives {net}")


def check_spare_flop(checker, netlist, cell, tie_net, clock, flop_data):
    buffers = [(BUFFERS, "A"), (INVERTERS, "A")]
    for pin in netlist.signal_pins(cell, "INPUT"):
        net = netlist.net_of(cell, pin)
        if net is None:
            checker.fail("floating", f"{cell}: input {pin} is unconnected")
            continue
        if pin == flop_data:
            if net != tie_net:
                checker.fail("pin", f"{cell}: {pin} is on {net}, not on the tie-low net {tie_net}")
        elif pin == "CLK":
            source, problem = netlist.source(net, buffers + [(CLOCK_GATES, "CLK")])
            if source != ("port", clock):
                checker.fail("clock", f"{cell}: CLK net {net} comes from {describe(source, problem)},"
                             f" not from port {clock}")
        elif pin == "SE":
            source, problem = netlist.source(net, buffers)
            if source != ("port", "scan_en"):
                checker.fail("scan", f"{cell}: SE net {net} comes from {describe(source, problem)},"
                             " not from port scan_en")
        elif pin == "SI":
            source, problem = netlist.source(net, [(BUFFERS, "A")])
            if source is None or source[0] == cell or not is_scan_output(netlist, source):
                checker.fail("scan", f"{cell}: SI net {net} comes from {describe(source, problem)},"
                             " not from the scan chain")
        else:
            checker.fail("pin", f"{cell}: input {pin} has no rule")
    for pin in netlist.signal_pins(cell, "OUTPUT"):
        net = netlist.net_of(cell, pin)
        sinks = netlist.sinks(net) if net is not None else []
        if not any(is_scan_input(netlist, end) and end[0] != cell for end in sinks):
            checker.fail("scan", f"{cell}: {pin} reaches no scan input ({net or 'unconnected'})")


def check_used_spare(checker, netlist, cell, pins):
    for pin, expected in pins.items():
        if pin not in netlist.master(cell)["pins"]:
            checker.fail("used", f"{cell}: the ECO record names pin {pin}, which the cell does not have")
            continue
        net = netlist.net_of(cell, pin)
        if (net or None) != (plain(expected) if expected else None):
            checker.fail("used", f"{cell}: {pin} is on {net or 'no net'}, the ECO record has {expected or 'no net'}")
    for pin in netlist.signal_pins(cell, "INPUT"):
        if pin not in pins and netlist.net_of(cell, pin) is None:
            checker.fail("floating", f"{cell}: input {pin} is unconnected")


def check_clusters(checker, netlist, record, settings, used):
    kit = {master: count for master, count in settings["kit"]}
    tie_master = settings["tie"]
    summary = {"clusters": 0, "cells": 0, "ties": 0, "flops": collections.Counter(), "farthest": (0.0, None)}
    for cluster in record["clusters"]:
        summary["clusters"] += 1
        name, tie = cluster["name"], cluster["tie"]
        if tie not in cluster["cells"]:
            checker.fail("missing", f"cluster {name}: the record lists no tie cell {tie} among its cells")
        found = collections.Counter()
        tie_net = None
        for cell in cluster["cells"]:
            if cell not in netlist.components:
                checker.fail("missing", f"{cell}: spare of cluster {name} is not in the DEF")
                continue
            component = netlist.components[cell]
            master = component["master"]
            summary["cells"] += 1
            if cell == tie:
                summary["ties"] += 1
                if master != tie_master:
                    checker.fail("kit", f"{cell}: tie cell is {master}, not {tie_master}")
                if component["status"] != "FIXED":
                    checker.fail("tie", f"{cell}: tie cell is {component['status']}, not FIXED")
                outputs = netlist.signal_pins(cell, "OUTPUT")
                tie_net = netlist.net_of(cell, outputs[0]) if outputs else None
                if tie_net is None:
                    checker.fail("tie", f"{cell}: tie cell drives no net")
                elif netlist.drivers(tie_net) != [(cell, outputs[0])]:
                    checker.fail("tie", f"{cell}: tie-low net {tie_net} has other drivers")
            else:
                found[master] += 1
                if master not in kit:
                    checker.fail("kit", f"{cell}: {master} is not in the kit")
            if component["status"] not in PLACED:
                checker.fail("moved", f"{cell}: spare is {component['status']}")
                continue
            x, y = netlist.centre(cell)
            distance = math.hypot(x - cluster["x"], y - cluster["y"])
            if distance > summary["farthest"][0]:
                summary["farthest"] = (distance, cell)
            if distance > settings["near"]:
                checker.fail("moved", f"{cell}: {distance:.2f} um from the planned place of {name}"
                              f" ({cluster['x']:.3f}, {cluster['y']:.3f}), limit {settings['near']} um")
        # A missing spare already explains a short count.
        missing = any(cell not in netlist.components for cell in cluster["cells"])
        for master in sorted(kit):
            if found[master] > kit[master] or found[master] < kit[master] and not missing:
                checker.fail("kit", f"cluster {name}: {found[master]} of {master}, the kit has {kit[master]}")

        for cell in cluster["cells"]:
            if cell == tie or cell not in netlist.components:
                continue
            if netlist.kind(cell, SCAN_FLOPS):
                summary["flops"][cluster["clock"]] += 1
            if cell in used:
                check_used_spare(checker, netlist, cell, used[cell])
            elif netlist.kind(cell, SCAN_FLOPS):
                check_spare_flop(checker, netlist, cell, tie_net, cluster["clock"], settings["flop_data"])
            else:
                check_logic_spare(checker, netlist, cell, tie_net)
    return summary


def check_revision(checker, netlist, revision):
    for bit in range(REVISION_BITS):
        cells = {}
        for half, prefix in REVISION_MASTERS.items():
            cell = f"{REVISION_PREFIX}g_bit[{bit}].u_{half}"
            component = netlist.components.get(cell)
            if component is None:
                checker.fail("revision", f"{cell}: revision cell is not in the DEF")
                continue
            if not component["master"].startswith(prefix):
                checker.fail("revision", f"{cell}: revision cell is {component['master']}, not {prefix}*")
            if component["status"] != "FIXED":
                checker.fail("revision", f"{cell}: revision cell is {component['status']}, not FIXED")
                if component["status"] not in PLACED:
                    continue
            cells[half] = cell

        # Side by side in one row
        if len(cells) == 2:
            left, right = sorted(cells.values(), key=lambda cell: netlist.components[cell]["x"])
            first, second = netlist.components[left], netlist.components[right]
            width = round(netlist.master(left)["size"][0] * netlist.units)
            if first["y"] != second["y"] or first["orient"] in ROTATED or second["x"] != first["x"] + width:
                checker.fail("revision", f"bit {bit}: {left} at ({first['x']}, {first['y']}) and {right}"
                             f" at ({second['x']}, {second['y']}) do not abut in one row")

        # Exactly the chosen cell drives
        chosen = "high" if revision >> bit & 1 else "low"
        for half, cell in cells.items():
            outputs = netlist.signal_pins(cell, "OUTPUT")
            net = netlist.net_of(cell, outputs[0]) if outputs else None
            loads = [end for end in (netlist.loads(net) if net else [])
                     if end[0] == "port" or not netlist.kind(end[0], ("TIE",))]
            if half == chosen and not loads:
                checker.fail("revision", f"{cell}: chosen for revision {revision} but drives no load")
            driven = net is not None and (netlist.others_on(net, cell, outputs[0]) or netlist.port_of_net.get(net))
            if half != chosen and driven:
                checker.fail("revision", f"{cell}: not chosen for revision {revision} but drives {net}")


# INPUTS

def read_record(path):
    record = json.loads(pathlib.Path(path).read_text())
    if not isinstance(record.get("clusters"), list) or not record["clusters"]:
        raise Failure(f"{path}: no clusters")
    for cluster in record["clusters"]:
        fields = {"name": str, "clock": str, "tie": str, "cells": list, "x": (int, float), "y": (int, float)}
        for key, kind in fields.items():
            if not isinstance(cluster.get(key), kind):
                raise Failure(f"{path}: cluster {cluster.get('name')} has no valid {key}")
    return record


def read_used(path, record):
    used = {}
    spares = {cell for cluster in record["clusters"] for cell in cluster["cells"]}
    entries = json.loads(pathlib.Path(path).read_text())
    if not isinstance(entries, list):
        raise Failure(f"{path}: not a list of used spares")
    for entry in entries:
        if not (isinstance(entry, dict) and isinstance(entry.get("cell"), str) and isinstance(entry.get("pins"), dict)):
            raise Failure(f"{path}: unparsed entry {entry}")
        cell = plain(entry["cell"])
        if cell not in spares:
            raise Failure(f"{path}: {cell} is not a spare of the record")
        used[cell] = entry["pins"]
    return used


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells and revision cells of a level to their plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="spares.json of the level's placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--revision", type=int, default=1)
    parser.add_argument("--used", help="the ECO's record of used spares")
    options = parser.parse_args()

    checker = Checker()
    try:
        settings = tomllib.loads(pathlib.Path(options.settings).read_text())["spares"]
        record = read_record(options.record)
        used = read_used(options.used, record) if options.used else {}
        netlist = Netlist(read_def(options.def_file), read_lef(options.lef))
        summary = check_clusters(checker, netlist, record, settings, used)
        has_revision = any(name.startswith(REVISION_PREFIX) for name in netlist.components)
        if record.get("level") == "mve_tile" or has_revision:
            check_revision(checker, netlist, options.revision)
    except (OSError, KeyError, ValueError, TypeError, IndexError, tomllib.TOMLDecodeError, Failure) as error:
        print(f"spare check: FAIL (could not run: {type(error).__name__}: {error})")
        return 1

    # SUMMARY
    flops = summary["flops"]
    distance, farthest = summary["farthest"]
    domains = ", ".join(f"{clock} {count}" for clock, count in sorted(flops.items()))
    print(f"spare check: {summary['clusters']} clusters, {summary['cells']} spare cells with {summary['ties']} ties,"
          f" {sum(flops.values())} spare flops ({domains})")
    print(f"spare check: farthest spare {distance:.2f} um from its planned place ({farthest}),"
          f" limit {settings['near']} um")
    if record.get("level") == "mve_tile" or has_revision:
        print(f"spare check: revision cells held to revision {options.revision}")
    if used:
        print(f"spare check: {len(used)} used spares held to {options.used}")
    if checker.findings:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(checker.findings.items()))
        print(f"spare check: FAIL ({kinds})")
        return 1
    print("spare check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
