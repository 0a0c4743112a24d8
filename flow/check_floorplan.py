#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys
import tomllib

from floorplan import level_kind, level_settings

EPSILON = 0.002
SYNC_FIRST_STAGE = "sync_stage1"
SCAN_ENABLE_FANOUT = 128
SPINE_UNITS = ["u_operand_buffer", "u_codebook_fanout", "u_result_collector", "u_ring_master"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TILE_ORDER = ["u_tile_w0", "u_tile_e0", "u_tile_w1", "u_tile_e1",
              "u_tile_w2", "u_tile_e2", "u_tile_w3", "u_tile_e3"]


class Failure(Exception):
    pass


# READERS

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def entries(body):
    return [entry for entry in re.split(r"\n\s*- ", "\n" + body) if entry.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {},
              "blockages": [], "special": [], "wires": []}

    for entry in entries(section(text, "COMPONENTS")):
        match = re.match(r"(\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "x": int(x) / units, "y": int(y) / units, "orientation": orientation}
        else:
            name, master = entry.split()[:2]
            design["components"][name.replace("\\", "")] = {"master": master, "x": None}

    for entry in entries(section(text, "PINS")):
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x0, y0 = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+)(?: \+ \w+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x0 + int(x1)) / units, (y0 + int(y1)) / units,
                               (x0 + int(x2)) / units, (y0 + int(y2)) / units))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL",
                                "direction": direction.group(1) if direction else "INPUT",
                                "net": net.group(1).replace("\\", "") if net else None, "shapes": shapes}

    for entry in entries(section(text, "NETS")):
        name = entry.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin)
                       for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])]
        design["nets"][name] = connections
        if "+ ROUTED" in entry:
            design["wires"] += read_wiring(entry.split("+ ROUTED", 1)[1], units, special=False)

    for entry in entries(section(text, "SPECIALNETS")):
        if "+ ROUTED" in entry:
            net = entry.split()[0]
            design["special"] += [(net, *shape) for shape in
                                  read_wiring(entry.split("+ ROUTED", 1)[1], units, special=True)]

    for layer, x1, y1, x2, y2 in re.findall(
            r"- LAYER (\w+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        design["blockages"].append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return design


def read_wiring(text, units, special):
    """Wire rectangles as (layer, x1, y1, x2, y2, kind); vias as (layer, x, y, x, y, via name)."""
    shapes = []
    for segment in re.split(r"\bNEW\b", text):
        head = re.match(r"\s*(\w+)\s+(\d+)?", segment)
        if not head:
            continue
        layer = head.group(1)
        width = int(head.group(2)) / units if head.group(2) and special else 0.0
        points = []
        for x, y, via in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)\s*(\w+)?", segment):
            x = points[-1][0] if x == "*" else int(x) / units
            y = points[-1][1] if y == "*" else int(y) / units
            points.append((x, y))
            if via and via not in ("NEW",):
                shapes.append((layer, x, y, x, y, via))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width / 2
            if y1 == y2:
                shapes.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half, "wire"))
            else:
                shapes.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2), "wire"))
    return shapes


def read_config(path):
    values = {}
    for name, value in re.findall(r"^export (\w+)\s*\??=\s*(.*)$", pathlib.Path(path).read_text(), re.M):
        values[name] = value.strip()
    return values


# CHECKS

class Checker:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failed += 1


def near(value, target, tolerance=EPSILON):
    return abs(value - target) <= tolerance


def on_grid(value, step):
    return near(value / step, round(value / step), 1e-6)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b, margin=0.0):
    return a[0] < b[2] + margin - EPSILON and b[0] < a[2] + margin - EPSILON and \
        a[1] < b[3] + margin - EPSILON and b[1] < a[3] + margin - EPSILON


def check_outline(checker, design, plan, settings):
    step = settings["grid"]["outline_step"]
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    checker.check("outline matches the plan", near(width, plan["width"]) and near(height, plan["height"]),
                  f"{width:.2f} x {height:.2f} um")
    checker.check("outline on the 8.64 um step", on_grid(width, step) and on_grid(height, step))
    return width, height


def check_utilization(checker, design, sizes, classes, width, height, limits, outside_macros=False):
    cells = macros = 0.0
    for component in design["components"].values():
        if component["master"] not in sizes:
            raise Failure(f"no LEF size for {component['master']}")
        area = sizes[component["master"]][0] * sizes[component["master"]][1]
        if classes[component["master"]].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    if outside_macros:
        utilization = cells / (width * height - macros)
        label = "placed utilization of the spine and channels"
    else:
        utilization = (cells + macros) / (width * height)
        label = "placed utilization"
    checker.check(label + " within the limit", utilization <= limits["placed_max"],
                  f"{100 * utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2)")
    return utilization


def check_keepouts(checker, design, sizes, classes, macro_boxes, keepout):
    intruders = []
    for name, component in design["components"].items():
        kind = classes[component["master"]]
        if kind.startswith("BLOCK") or component["x"] is None:
            continue
        box = box_of(component, sizes)
        if any(overlap(box, macro, keepout - EPSILON) for macro in macro_boxes):
            intruders.append(name)
    checker.check(f"no cell within {keepout:.2f} um of a macro", not intruders,
                  f"{len(intruders)} inside, such as {intruders[0]}" if intruders else "")


def check_macro_gaps(checker, boxes, width, height, min_row, keepout, row_height):
    """A macro touches the core edge or leaves room for a row of min_row um.

    A gap under one row height holds no row, so it counts as touching.
    """
    least = min_row + keepout
    bad = []
    for name, (x1, y1, x2, y2) in boxes.items():
        for gap in (x1, y1, width - x2, height - y2):
            if gap >= row_height and gap < least - EPSILON:
                bad.append(f"{name} {gap:.2f} um from the edge")
    between = min_row + 2 * keepout
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                if EPSILON < gap < between - EPSILON:
                    bad.append(f"{first} and {second} {gap:.2f} um apart")
            if a[0] < b[2] and b[0] < a[2]:
                gap = max(b[1] - a[3], a[1] - b[3])
                if EPSILON < gap < between - EPSILON:
                    bad.append(f"{first} and {second} {gap:.2f} um apart")
    checker.check("macros touch the edge or leave rows", not bad, "; ".join(bad[:4]))


def check_layers(checker, config, low, high):
    checker.check("flow routing layers", config.get("MIN_ROUTING_LAYER") == low and
                  config.get("MAX_ROUTING_LAYER") == high,
                  f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def clock_port(design, net, drivers):
    """The clock port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        ports = [pin for pin, data in design["pins"].items() if data["net"] == net]
        if ports:
            return ports[0]
        if net not in drivers:
            return None
        inst = drivers[net][0]
        inputs = {pin: name for name in design["instance_nets"].get(inst, [])
                  for other, pin in design["nets"][name] if other == inst}
        net = inputs.get("CLK") or inputs.get("A")
        if net is None:
            return None
    return None


def check_scan(checker, design, chain_count, tiles):
    components = design["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    drivers, instance_nets = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            instance_nets.setdefault(inst, []).append(net)
            if pin in OUTPUT_PINS or (inst in tiles and pin.startswith("scan_out")):
                drivers[net] = (inst, pin)
    design["instance_nets"] = instance_nets
    pin_of_net = {}
    for pin, data in design["pins"].items():
        if data["net"]:
            pin_of_net.setdefault(data["net"], []).append(pin)

    def output_net(inst, pin):
        found = [net for net in instance_nets.get(inst, []) if (inst, pin) in design["nets"][net]]
        return found[0] if found else None

    def successors(net, port):
        """Scan inputs and the scan output port that a net reaches, through buffers and inverters."""
        reached, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if port in pin_of_net.get(current, []):
                reached.append(("port", port))
            for inst, pin in design["nets"][current]:
                master = components.get(inst, {}).get("master", "")
                if pin == "SI" or (inst in tiles and pin.startswith("scan_in")):
                    reached.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    following = output_net(inst, "Y")
                    if following:
                        pending.append(following)
        return reached

    plain = sorted(name for name, component in components.items()
                   if re.match(r"(DFF|DHL|DLL)", component["master"]))
    checker.check("every register a scan flop", not plain,
                  f"{len(plain)} left, such as {plain[0]}" if plain else f"{len(flops)} scan flops")
    if not any(pin == "SI" for connections in design["nets"].values() for _, pin in connections):
        checker.check("scan chains stitched", False, "no SI pin is connected")
        return
    seen, problems, domains = set(), [], {}
    for chain in range(chain_count):
        port = design["pins"].get(f"scan_in[{chain}]")
        if not port or not port["net"]:
            problems.append(f"scan_in[{chain}] has no net")
            continue
        net, elements = port["net"], []
        while True:
            reached = successors(net, f"scan_out[{chain}]")
            if reached == [("port", f"scan_out[{chain}]")]:
                break
            if len(reached) != 1 or reached[0][0] == "port":
                problems.append(f"chain {chain} forks or stops after {len(elements)} elements")
                break
            inst, pin = reached[0]
            if (inst, pin) in seen:
                problems.append(f"chain {chain} loops at {inst}")
                break
            seen.add((inst, pin))
            elements.append(inst)
            net = output_net(inst, pin.replace("scan_in", "scan_out") if inst in tiles else "QN")
            if net is None:
                problems.append(f"chain {chain} ends at {inst} without a scan output")
                break
        flops_in_chain = [element for element in elements if element in flops]
        if elements and SYNC_FIRST_STAGE in elements[-1]:
            problems.append(f"chain {chain} ends on {elements[-1]}")
        chain_tiles = [element for element in elements if element in tiles]
        expected = TILE_ORDER[:4] if chain < 8 else TILE_ORDER[4:]
        if tiles and chain_tiles != expected:
            problems.append(f"chain {chain} passes {chain_tiles}")
        for flop in flops_in_chain:
            clock_net = output_net(flop, "CLK")
            port_name = clock_port(design, clock_net, drivers) if clock_net else None
            domains.setdefault(chain, set()).add(port_name)
    missing = flops - {inst for inst, _ in seen}
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    for chain, clocks in domains.items():
        wanted = "ring_clk" if chain % 8 == 7 else "clk"
        if clocks != {wanted}:
            problems.append(f"chain {chain} holds flops of {sorted(map(str, clocks))}")
    checker.check(f"{chain_count} scan chains by domain", not problems, "; ".join(problems[:4]) or
                  f"{len(flops)} flops")

    # scan_en reaches every scan enable through a buffer tree.
    enables = {net: sum(1 for _, pin in connections if pin == "SE")
               for net, connections in design["nets"].items()}
    enables = {net: count for net, count in enables.items() if count}
    port_net = design["pins"].get("scan_en", {}).get("net")
    root_loads = len(design["nets"].get(port_net, [])) - 1
    checker.check("scan_en buffered to every scan enable", sum(enables.values()) >= len(flops)
                  and max(enables.values()) <= SCAN_ENABLE_FANOUT and root_loads <= SCAN_ENABLE_FANOUT,
                  f"{len(enables)} leaf nets, at most {max(enables.values())} enables on one, "
                  f"{root_loads} loads on the port")


def check_tile(checker, design, plan, settings, config, sizes, classes, limits, abstract):
    tile = settings["tile"]
    grid = settings["grid"]
    width, height = check_outline(checker, design, plan, settings)
    ratio = width / height
    checker.check("tile about 3:2, wider east to west", 1.35 <= ratio <= 1.65, f"{ratio:.2f}")
    checker.check("utilization at synthesis", plan["utilization_at_synthesis"] <= tile["utilization"] + EPSILON,
                  f"{100 * plan['utilization_at_synthesis']:.1f}% planned against {100 * tile['utilization']:.0f}%")
    check_utilization(checker, design, sizes, classes, width, height, limits)

    macros = {name: component for name, component in design["components"].items()
              if classes.get(component["master"], "").startswith("BLOCK")}
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}
    checker.check("a macro for every slot", len(macros) == len(plan["slots"]),
                  f"{len(macros)} macros, {plan['lanes']} lanes")
    codebooks = sorted(name for name, component in macros.items() if component["master"] == "fakeram7_256x32")
    wrong = []
    for name, component in macros.items():
        if component["master"] == "fakeram7_256x32":
            slot = f"codebook{codebooks.index(name)}"
        else:
            lane = re.search(r"lane\D{0,3}(\d+)", name)
            bank = re.search(r"bank(\d+)", name)
            slot = f"lane{lane.group(1)}_bank{bank.group(1)}" if lane and bank else name
        x, y, orientation = plan["slots"].get(slot, (None, None, None))
        def_orientation = {"R0": "N", "MY": "FN"}[orientation] if orientation else None
        if x is None or not near(component["x"], x) or not near(component["y"], y) or \
                component["orientation"] != def_orientation:
            wrong.append(f"{name} at {component['x']} {component['y']} {component['orientation']}")
    checker.check("macros in their slots and orientations", not wrong, "; ".join(wrong[:3]))
    for lane in range(plan["lanes"]):
        pair = [boxes.get(name) for name in macros if re.search(rf"lane\D{{0,3}}{lane}\b", name)]
        facing = [macros[name]["orientation"] for name in sorted(macros)
                  if re.search(rf"lane\D{{0,3}}{lane}\b", name)]
        north = lane in plan["north_lanes"]
        edge_ok = all(near(box[3], height, grid["row_height"]) if north else near(box[1], 0.0) for box in pair if box)
        checker.check(f"lane {lane} banks face each other on the {'north' if north else 'south'} edge",
                      facing == ["FN", "N"] and edge_ok, " ".join(facing))
    check_macro_gaps(checker, boxes, width, height, tile["min_row_beside_macro"], tile["macro_keepout"],
                     grid["row_height"])
    check_keepouts(checker, design, sizes, classes, list(boxes.values()), tile["macro_keepout"])
    check_boundary_registers(checker, design, plan["boundary_depth"])

    signal_pins = {name: data for name, data in design["pins"].items() if data["use"] == "SIGNAL"}
    off_edge = [name for name, data in signal_pins.items()
                if not data["shapes"] or min(shape[1] for shape in data["shapes"]) > EPSILON
                or any(shape[0] != tile["pin_layer"] for shape in data["shapes"])]
    checker.check("every pin on the west edge on " + tile["pin_layer"],
                  not off_edge and len(signal_pins) == len(plan["pins"]),
                  f"{len(signal_pins)} pins" + (f", off: {off_edge[:3]}" if off_edge else ""))
    by_height = sorted(signal_pins, key=lambda name: -signal_pins[name]["shapes"][0][2] if signal_pins[name]["shapes"] else 0)
    checker.check("pins in the planned order", by_height == [name for name, _ in plan["pins"]])

    check_layers(checker, config, tile["min_routing_layer"], tile["max_routing_layer"])
    straps = sorted(round((shape[1] + shape[3]) / 2, 3) for data in design["pins"].values()
                    if data["use"] in ("POWER", "GROUND") for shape in data["shapes"] if shape[0] == "M5")
    planned = [round(plan["straps"]["first_center"] + index * plan["straps"]["step"], 3)
               for index in range(plan["straps"]["count"])]
    checker.check("supply pins are the planned M5 straps", straps == planned,
                  f"{len(straps)} straps" + ("" if straps == planned else f", first at {straps[:2]}"))
    high_supply = [shape for shape in design["special"] if layer_number(shape[1]) >= 6]
    checker.check("no supply on M6 or above", not high_supply,
                  f"{len(high_supply)} shapes, first on {high_supply[0][1]}" if high_supply else "")

    half = settings["grid"]["m6_pitch"] / 2 + settings["grid"]["m6_pitch"] / 4
    m6_blockages = [block for block in design["blockages"] if block[0] == "M6"]
    unblocked, crossed = [], []
    for y in plan["reserved_m6"]:
        track = (y - grid["m6_offset"]) / grid["m6_pitch"]
        if not near(track, round(track), 1e-3) or round(track) % 3 != grid["reserved_m6_phase"]:
            unblocked.append(f"track {y} off phase")
        if not any(near(block[1], 0) and near(block[3], width) and block[2] <= y - 0.015 and block[4] >= y + 0.015
                   for block in m6_blockages):
            unblocked.append(f"{y}")
    shapes = [shape[1:] for shape in design["special"]] + list(design["wires"])
    shapes += [shape for data in design["pins"].values() for shape in data["shapes"]]
    for layer, x1, y1, x2, y2, *_ in shapes:
        if layer != "M6":
            continue
        for y in plan["reserved_m6"]:
            if y1 < y + half - EPSILON and y2 > y - half + EPSILON:
                crossed.append(f"M6 shape at {y1:.3f}")
                break
    checker.check("every third M6 track blocked for the tile's router", not unblocked,
                  f"{len(plan['reserved_m6'])} tracks" + (f", open: {unblocked[:3]}" if unblocked else ""))
    checker.check("every third M6 track free of tile shapes", not crossed, "; ".join(crossed[:3]))
    check_scan(checker, design, 8, set())
    if abstract:
        check_abstract(checker, abstract, plan, grid)


def check_boundary_registers(checker, design, edge):
    """Every functional port meets its register west of the given edge, through
    at most a few gates (port buffers, a reset gate, the inverter after QN)."""
    nets, components = design["nets"], design["components"]
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    def first_flops(net, forward):
        """The registers at the fewest gates from a port net."""
        level = [net]
        for _ in range(4):
            flops, following = [], []
            for current in level:
                for inst, pin in nets.get(current, []):
                    master = components.get(inst, {}).get("master", "")
                    if inst == "PIN" or master.startswith("TAP"):
                        continue
                    if master.startswith("SDF"):
                        if pin == ("D" if forward else "QN"):
                            flops.append(inst)
                    elif (pin in OUTPUT_PINS) != forward:
                        following += [name for key, name in pins_of[inst].items()
                                      if (key in OUTPUT_PINS) == forward]
            if flops:
                return flops
            level = following
        return []

    missing, far = [], []
    for port, data in design["pins"].items():
        if data["use"] != "SIGNAL" or re.match(r"(clk|ring_clk|scan_)", port) or not data["net"]:
            continue
        flops = first_flops(data["net"], data["direction"] == "INPUT")
        if not flops:
            missing.append(port)
        elif any(components[flop]["x"] > edge + EPSILON for flop in flops):
            far.append(port)
    checker.check("boundary registers at the pin edge", not missing and not far,
                  f"west of {edge:.2f} um" + (f", none for {missing[:3]}" if missing else "")
                  + (f", too far for {far[:3]}" if far else ""))


def check_abstract(checker, path, plan, grid):
    """The abstract leaves each reserved M6 track and its spacing open."""
    text = pathlib.Path(path).read_text()
    obstructions = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.S | re.M)
    m6 = re.search(r"LAYER M6\b[^;]*;(.*?)(?:LAYER|$)", obstructions.group(1), re.S) if obstructions else None
    if not m6:
        checker.check("abstract keeps M6 closed between the reserved tracks", False, "no M6 obstruction")
        return
    rects = [tuple(map(float, values)) for values in
             re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", m6.group(1))]
    clearance = grid["m6_pitch"] / 4 + grid["m6_pitch"] / 2
    blocked = [y for y in plan["reserved_m6"]
               if any(y1 < y + clearance - EPSILON and y2 > y - clearance + EPSILON for _, y1, _, y2 in rects)]
    covered = sum(y2 - y1 for _, y1, _, y2 in rects) / plan["height"]
    checker.check("abstract leaves every third M6 track open", not blocked and covered > 0.4,
                  f"{len(plan['reserved_m6'])} tracks open, {100 * covered:.0f}% of M6 closed"
                  + (f", blocked: {blocked[:3]}" if blocked else ""))


def check_engine(checker, design, plan, settings, config, sizes, classes, limits, tile_plan):
    engine = settings["engine"]
    grid = settings["grid"]
    width, height = check_outline(checker, design, plan, settings)
    check_utilization(checker, design, sizes, classes, width, height, limits, outside_macros=True)

    wrong, boxes = [], {}
    for name in TILE_ORDER:
        component = design["components"].get(name)
        if not component or component["master"] != "mve_tile":
            wrong.append(f"no {name}")
            continue
        x, y, orientation = plan["tiles"][name]
        def_orientation = {"R0": "N", "MY": "FN"}[orientation]
        side_ok = (orientation == "MY") == ("_w" in name)
        if not near(component["x"], x) or not near(component["y"], y) or \
                component["orientation"] != def_orientation or not side_ok:
            wrong.append(f"{name} at {component['x']} {component['y']} {component['orientation']}")
        boxes[name] = box_of(component, sizes)
    checker.check("tiles in their slots, west tiles MY and east R0", not wrong, "; ".join(wrong[:3]))
    if wrong:
        return
    rows = sorted({box[1] for box in boxes.values()})
    channels = [rows[index + 1] - (rows[index] + tile_plan["height"]) for index in range(len(rows) - 1)]
    checker.check("channels between rows at most 10 um", all(channel <= 10.0 + EPSILON for channel in channels),
                  " ".join(f"{channel:.2f}" for channel in channels))
    spine = boxes["u_tile_e0"][0] - boxes["u_tile_w0"][2]
    checker.check("spine about 30 um wide", 25.0 <= spine <= 40.0, f"{spine:.2f} um")
    check_keepouts(checker, design, sizes, classes, list(boxes.values()), settings["tile"]["macro_keepout"])

    west, east = plan["spine"]
    # The bulk of each spine unit, by the median of its named cells.
    north_of = []
    for unit in SPINE_UNITS:
        heights = sorted(component["y"] for name, component in design["components"].items()
                         if name.startswith(unit + ".") and component["x"] is not None)
        if not heights:
            north_of.append(f"{unit} missing")
        elif heights[len(heights) // 2] > plan["spine_logic_height"]:
            north_of.append(f"{unit} at {heights[len(heights) // 2]:.0f} um")
    checker.check(f"spine units within the southern {plan['spine_logic_height']:.0f} um", not north_of,
                  "; ".join(north_of))
    # Legalization may move a register a few rows out of its band.
    strays, counted = [], 0
    for stage, (low, high) in plan["station_bands"].items():
        registers = [component for name, component in design["components"].items()
                     if name.startswith(stage + "_") and component["master"].startswith("SDF")]
        counted += len(registers)
        outside = [component for component in registers if not low - 2.0 <= component["y"] <= high + 2.0]
        if not registers or outside:
            strays.append(f"{stage}: {len(outside)} of {len(registers)} outside {low}-{high} um")
    checker.check("station registers in their bands", not strays,
                  "; ".join(strays[:3]) if strays else f"{counted} registers")
    signal_pins = {name: data for name, data in design["pins"].items() if data["use"] == "SIGNAL"}
    off_edge = [name for name, data in signal_pins.items()
                if not data["shapes"] or min(shape[2] for shape in data["shapes"]) > EPSILON
                or min(shape[1] for shape in data["shapes"]) < west - EPSILON
                or max(shape[3] for shape in data["shapes"]) > east + EPSILON]
    checker.check("every port on the south edge across the spine", not off_edge,
                  f"{len(signal_pins)} ports" + (f", off: {off_edge[:3]}" if off_edge else ""))

    check_layers(checker, config, engine["min_routing_layer"], engine["max_routing_layer"])
    supply_layers = {shape[0] for data in design["pins"].values() if data["use"] in ("POWER", "GROUND")
                     for shape in data["shapes"]}
    middle = sorted(layer for layer in supply_layers if 3 <= layer_number(layer) <= 7)
    checker.check("supply pins on the M9 mesh", "M9" in supply_layers and not middle,
                  " ".join(sorted(supply_layers)))

    columns_open, pads_off = [], []
    m7_blockages = [block for block in design["blockages"] if block[0] == "M7"]
    gap = plan["noc_gap"]
    for name, box in boxes.items():
        mirrored = plan["tiles"][name][2] == "MY"
        columns = sorted(box[2] - x if mirrored else box[0] + x for x in plan["power_columns"])
        covered = sorted((block[1], block[3]) for block in m7_blockages
                         if near(block[2], box[1]) and near(block[4], box[3]) and block[1] >= box[0] - EPSILON
                         and block[3] <= box[2] + EPSILON)
        position = box[0]
        for x1, x2 in covered:
            if x1 > position + EPSILON:
                if not any(x1 - gap - EPSILON <= column <= x1 + EPSILON and near(x1 - position, 2 * gap, 0.01)
                           for column in columns):
                    columns_open.append(f"{name} {position:.2f}-{x1:.2f}")
            position = max(position, x2)
        if position < box[2] - EPSILON:
            columns_open.append(f"{name} {position:.2f}-{box[2]:.2f}")
        for net, layer, x1, y1, x2, y2, kind in design["special"]:
            if layer not in ("M6", "M7") or not overlap((x1, y1, x2, y2), box):
                continue
            center_x, center_y = (x1 + x2) / 2, (y1 + y2) / 2
            if layer == "M7" and not any(near(center_x, column) for column in columns):
                pads_off.append(f"M7 at {center_x:.3f} {center_y:.3f}")
            if layer == "M6":
                track = (center_y - box[1] - grid["m6_offset"]) / grid["m6_pitch"]
                on_track = near(track, round(track), 1e-3) and round(track) % 3 == grid["reserved_m6_phase"]
                if not on_track or (kind == "wire" and y2 - y1 > grid["m6_pitch"] / 2 + EPSILON):
                    pads_off.append(f"M6 at {center_x:.3f} {center_y:.3f}")
    checker.check("M7 blocked over the tiles but for the power columns", not columns_open,
                  "; ".join(columns_open[:3]))
    checker.check("supply pads over the tiles on power columns and reserved M6 tracks", not pads_off,
                  "; ".join(pads_off[:3]))
    check_scan(checker, design, 16, set(TILE_ORDER))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", help="mve_tile or mve_engine, or a derivative level such as mve_tile_l4")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tile-floorplan")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--abstract")
    options = parser.parse_args()

    checker = Checker()
    try:
        plan = json.loads(pathlib.Path(options.floorplan).read_text())
        # A level that keeps another level's floorplan is held to that
        # level's settings.
        settings = level_settings(tomllib.loads(pathlib.Path(options.settings).read_text()), plan.get("name", options.level))
        kind = level_kind(options.level)
        config = read_config(options.config)
        sizes, classes = read_lef_sizes(options.lef)
        design = read_def(options.def_file)
        limits = settings["check"][kind]
        if kind == "mve_tile":
            check_tile(checker, design, plan, settings, config, sizes, classes, limits, options.abstract)
        else:
            tile_plan = json.loads(pathlib.Path(options.tile_floorplan).read_text())
            check_engine(checker, design, plan, settings, config, sizes, classes, limits, tile_plan)
    except (OSError, KeyError, ValueError, AttributeError, Failure) as error:
        print(f"FAIL the check could not run: {type(error).__name__}: {error}")
        return 1
    print(f"{options.level}: {checker.failed} checks failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
