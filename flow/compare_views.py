#!/usr/bin/env python3

import argparse
import bisect
import csv
import json
import pathlib
import re
import sys
import tomllib

from feed_points import NETS, Failure, engine_points
from floorplan import level_settings

# PORT GROUPS
# The tile port budgets of the integration notes, in their order, and the
# engine's ports by interface. A port that no group names is listed on its
# own.
GROUPS = [
    ("``op_*``, ``cb_*``, ``res_pull``, ``rst_n``", r"(op_|cb_)\w+(\[\d+\])?|res_pull|rst_n"),
    ("``res_valid``, ``res_data``, ``res_push``, ``drain_done``", r"res_valid|res_data\[\d+\]|res_push|drain_done"),
    ("``scan_in[6:0]``, ``scan_out[6:0]``", r"scan_(in|out)\[[0-6]\]"),
    ("``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``", r"ring_in_\w+(\[\d+\])?|ring_rst_n|tile_id(\[\d+\])?|scan_in\[7\]"),
    ("``ring_out_*``, ``scan_out[7]``", r"ring_out_\w+(\[\d+\])?|scan_out\[7\]"),
]
ENGINE_GROUPS = [
    ("``op_*``", r"op_\w+(\[\d+\])?"),
    ("``cb_*``", r"cb_\w+(\[\d+\])?"),
    ("``res_*``", r"res_\w+(\[\d+\])?"),
    ("``ring_*``", r"ring_\w+(\[\d+\])?"),
    ("``scan_in``, ``scan_out``", r"scan_(in|out)\[\d+\]"),
]
PORT_GROUPS = {"tile": GROUPS, "engine": ENGINE_GROUPS}

# Each check keeps its worst arc: the largest setup or hold constraint, the
# latest clock to output and the earliest.
CHECKS = {
    "setup": ("setup", max),
    "hold": ("hold", max),
    "late": ("clock to output, late", max),
    "early": ("clock to output, early", min),
}
CHECK_ORDER = list(CHECKS)


def group_of(port, groups=GROUPS):
    for title, pattern in groups:
        if re.fullmatch(pattern, port):
            return title
    return f"``{port}``"


# LEF
def read_lef(path):
    text = pathlib.Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"compare_views: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    macro = {"name": name, "pins": {}, "obstructions": {}}
    for key in ("CLASS", "SIZE", "SYMMETRY", "ORIGIN", "FOREIGN"):
        match = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        macro[key.lower()] = " ".join(match.group(1).split()) if match else None

    for pin_name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        macro["pins"][pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes("".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M)))),
        }

    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    for layer, *rect in shapes(obstruction.group(1) if obstruction else ""):
        macro["obstructions"].setdefault(layer, []).append(tuple(rect))
    for layer in macro["obstructions"]:
        macro["obstructions"][layer].sort()
    return macro


def shapes(text):
    layer = None
    found = []
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = [round(float(word), 4) for word in words[1:] if word != "MASK"]
            found.append((layer, words[0], *numbers))
        else:
            sys.exit(f"compare_views: cannot read '{' '.join(words)}' among the shapes")
    return found


def edge_order(macro):
    """Signal pins by their place along the edge, north to south and then west to east."""
    def centre(pin):
        first = macro["pins"][pin]["shapes"][0]
        return (-(first[3] + first[5]) / 2, (first[2] + first[4]) / 2)
    signals = [pin for pin in macro["pins"] if macro["pins"][pin]["use"] == "SIGNAL" and macro["pins"][pin]["shapes"]]
    return sorted(signals, key=centre)


def compare_lef(reference, new, columns=False):
    rows = []
    faults = []

    def row(item, old_value, new_value, differences):
        rows.append((item, old_value, new_value, "equal" if not differences else f"differs ({len(differences)})"))
        faults.extend(f"{item}: {difference}" for difference in differences)

    header = [f"{key} {reference[key]} against {new[key]}" for key in ("name", "class", "size", "symmetry", "origin", "foreign")
              if reference[key] != new[key]]
    row("Name, class, size, symmetry", f"{reference['name']}, {reference['size']}", f"{new['name']}, {new['size']}", header)

    old_pins, new_pins = reference["pins"], new["pins"]
    names = [f"{pin} only in the reference" for pin in old_pins if pin not in new_pins]
    names += [f"{pin} only in the new views" for pin in new_pins if pin not in old_pins]
    row("Pin names", len(old_pins), len(new_pins), names)

    common = [pin for pin in old_pins if pin in new_pins]
    directions = [f"pin {pin} {old_pins[pin]['direction']}/{old_pins[pin]['use']} against "
                  f"{new_pins[pin]['direction']}/{new_pins[pin]['use']}"
                  for pin in common if (old_pins[pin]["direction"], old_pins[pin]["use"])
                  != (new_pins[pin]["direction"], new_pins[pin]["use"])]
    row("Directions and uses", count_directions(old_pins), count_directions(new_pins), directions)

    signals = [pin for pin in common if old_pins[pin]["use"] == "SIGNAL"]
    moved = [f"pin {pin} {describe(old_pins[pin]['shapes'])} against {describe(new_pins[pin]['shapes'])}"
             for pin in signals if old_pins[pin]["shapes"] != new_pins[pin]["shapes"]]
    row("Signal pin shapes and layers", count_shapes(old_pins, signals), count_shapes(new_pins, signals), moved)

    supplies = [pin for pin in common if old_pins[pin]["use"] != "SIGNAL"]
    straps = [f"pin {pin} {len(old_pins[pin]['shapes'])} shapes against {len(new_pins[pin]['shapes'])}, "
              f"first change {first_change(old_pins[pin]['shapes'], new_pins[pin]['shapes'])}"
              for pin in supplies if old_pins[pin]["shapes"] != new_pins[pin]["shapes"]]
    row("Supply pin shapes and layers", count_shapes(old_pins, supplies), count_shapes(new_pins, supplies), straps)

    old_order, new_order = edge_order(reference), edge_order(new)
    order = []
    if old_order != new_order:
        place = next(index for index, (old, now) in enumerate(zip(old_order + [None], new_order + [None])) if old != now)
        order.append(f"first difference at place {place + 1}: {at(old_order, place)} against {at(new_order, place)}")
    row("Pin order along the edge", f"{edge_span(reference, old_order)}", f"{edge_span(new, new_order)}", order)

    layers = sorted(set(reference["obstructions"]) | set(new["obstructions"]))
    for layer in layers:
        old_rects = reference["obstructions"].get(layer, [])
        new_rects = new["obstructions"].get(layer, [])
        differences = [f"{describe([(layer, *shape)])} only in the reference" for shape in sorted(set(old_rects) - set(new_rects))]
        differences += [f"{describe([(layer, *shape)])} only in the new views" for shape in sorted(set(new_rects) - set(old_rects))]
        if not differences and old_rects != new_rects:
            differences.append(f"{layer} holds a shape twice")
        row(f"Obstructions on {layer}", shape_count(old_rects), shape_count(new_rects), differences)

    # The engine closes M7 over each tile in narrow columns, where the tile's
    # own straps take their power, and the SoC routes between them.
    if columns:
        old_columns, new_columns = power_columns(reference), power_columns(new)
        differences = [f"M7 column {describe([('M7', *shape)])} only in the reference" for shape in sorted(old_columns - new_columns)]
        differences += [f"M7 column {describe([('M7', *shape)])} only in the new views" for shape in sorted(new_columns - old_columns)]
        row("M7 power columns", f"{len(old_columns)} columns", f"{len(new_columns)} columns", differences)
    return rows, faults


def power_columns(macro):
    return {shape for shape in macro["obstructions"].get("M7", []) if shape[3] - shape[1] < 1.0}


def count_directions(pins):
    counts = {}
    for pin in pins.values():
        counts[pin["direction"]] = counts.get(pin["direction"], 0) + 1
    return ", ".join(f"{count} {direction.lower()}" for direction, count in sorted(counts.items()))


def count_shapes(pins, names):
    layers = {}
    for name in names:
        for shape in pins[name]["shapes"]:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    return ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))


def describe(pin_shapes):
    return "; ".join(f"{shape[0]} {' '.join(f'{value:.3f}' for value in shape[2:])}" for shape in pin_shapes)


def first_change(old, new):
    for index, (before, after) in enumerate(zip(old + [None], new + [None])):
        if before != after:
            return f"{describe([before]) if before else 'none'} against {describe([after]) if after else 'none'}"
    return "none"


def at(order, place):
    return order[place] if place < len(order) else "the end"


def edge_span(macro, order):
    if not order:
        return "no signal pins"
    return f"{order[0]} to {order[-1]}"


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(1) or match.group(2) or match.group(3)
        if word:
            yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    stream = list(tokens(pathlib.Path(path).read_text()))
    position = 0

    def body(group):
        nonlocal position
        while position < len(stream):
            word = stream[position]
            if word == "}":
                position += 1
                return group
            following = stream[position + 1]
            if following == ":":
                value = []
                position += 2
                while stream[position] not in (";", "}") and not (value and stream[position + 1] in (":", "(")):
                    value.append(stream[position])
                    position += 1
                if stream[position] == ";":
                    position += 1
                group.attributes[word] = " ".join(unquote(part) for part in value)
            elif following == "(":
                position += 2
                arguments = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        arguments.append(unquote(stream[position]))
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    group.children.append(body(Group(word, arguments)))
                else:
                    group.attributes.setdefault(word, arguments)
                    if position < len(stream) and stream[position] == ";":
                        position += 1
            else:
                sys.exit(f"compare_views: {path} cannot be read near '{word} {following}'")
        return group

    top = body(Group("file", []))
    libraries = top.find("library")
    if len(libraries) != 1:
        sys.exit(f"compare_views: {path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(" ".join(index)))
        if len(self.variables) > 2:
            sys.exit(f"compare_views: a table of {len(self.variables)} variables")
        rows = [numbers(row) for row in group.attributes["values"]]
        self.values = rows if len(self.variables) > 1 else [[value for row in rows for value in row]]

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[place], index[place + 1]
    return values[place] + (values[place + 1] - values[place]) * (x - x0) / (x1 - x0)


def arcs(path, point):
    """Every timing arc of the cell's pins, as (pin, check, clock) -> value in ps."""
    library = read_liberty(path)
    unit = library.attributes.get("time_unit", "1ns")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        sys.exit(f"compare_views: {path} has time_unit {unit}")
    templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        sys.exit(f"compare_views: {path} holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].children:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.arguments[0]] = pin

    directions = {}
    values = {}
    clocks = {}
    for name, pin in pins.items():
        directions[name] = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind.startswith("setup_") or kind.startswith("hold_"):
                check = kind.split("_")[0]
                tables = [Table(table, templates) for table in timing.children
                          if table.kind in ("rise_constraint", "fall_constraint")]
            elif kind in ("rising_edge", "falling_edge"):
                check = "early" if "sdf_cond" in timing.attributes else "late"
                tables = [Table(table, templates) for table in timing.children if table.kind in ("cell_rise", "cell_fall")]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
                tables = [Table(table, templates) for table in timing.children
                          if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
                clocks[(name, kind)] = max(table.at(point) for table in tables) * scale
                continue
            else:
                values[(name, kind, clock)] = None
                continue
            if not tables:
                sys.exit(f"compare_views: {path} has no tables in the {kind} arc of {name}")
            figure = CHECKS[check][1](table.at(point) for table in tables) * scale
            key = (name, check, clock)
            values[key] = figure if key not in values else CHECKS[check][1](values[key], figure)
    return directions, values, clocks


def compare_liberty(corners, reference_libs, new_libs, point, port_groups=GROUPS):
    faults = []
    rows = []
    clock_rows = []
    port_rows = []
    for corner, old_path, new_path in zip(corners, reference_libs, new_libs):
        old_directions, old_arcs, old_clocks = arcs(old_path, point)
        new_directions, new_arcs, new_clocks = arcs(new_path, point)
        for pin in sorted(set(old_directions) | set(new_directions)):
            if old_directions.get(pin) != new_directions.get(pin):
                faults.append(f"Liberty at {corner}: pin {pin} {old_directions.get(pin)} against {new_directions.get(pin)}")
        for key in sorted(set(old_arcs) ^ set(new_arcs)):
            side = "reference" if key in old_arcs else "new views"
            faults.append(f"Liberty at {corner}: {key[1]} arc of {key[0]} to {key[2]} only in the {side}")

        groups = {}
        for key in old_arcs.keys() & new_arcs.keys():
            pin, check, clock = key
            if old_arcs[key] is None:
                continue
            groups.setdefault((group_of(pin, port_groups), check, clock), []).append(pin)
            port_rows.append({"corner": corner, "port": pin, "check": check, "clock": clock,
                              "old": old_arcs[key], "new": new_arcs[key]})
        for (group, check, clock), pins in groups.items():
            choose = CHECKS[check][1]
            old_pin = choose(pins, key=lambda pin: old_arcs[(pin, check, clock)])
            new_pin = choose(pins, key=lambda pin: new_arcs[(pin, check, clock)])
            change_pin = max(pins, key=lambda pin: abs(new_arcs[(pin, check, clock)] - old_arcs[(pin, check, clock)]))
            rows.append({
                "group": group, "check": check, "clock": clock, "corner": corner,
                "old": old_arcs[(old_pin, check, clock)], "old_pin": old_pin,
                "new": new_arcs[(new_pin, check, clock)], "new_pin": new_pin,
                "change": new_arcs[(change_pin, check, clock)] - old_arcs[(change_pin, check, clock)],
                "change_pin": change_pin,
            })
        for key in sorted(old_clocks.keys() & new_clocks.keys()):
            clock_rows.append({"pin": key[0], "kind": key[1], "corner": corner,
                               "old": old_clocks[key], "new": new_clocks[key]})
        for key in sorted(old_clocks.keys() ^ new_clocks.keys()):
            faults.append(f"Liberty at {corner}: {key[1]} of {key[0]} only in one view")

    titles = [title for title, _ in port_groups]
    rows.sort(key=lambda row: (titles.index(row["group"]) if row["group"] in titles else len(titles), row["group"],
                               CHECK_ORDER.index(row["check"]), row["clock"], corners.index(row["corner"])))
    port_rows.sort(key=lambda row: (port_key(row["port"]), CHECK_ORDER.index(row["check"]), row["clock"],
                                    corners.index(row["corner"])))
    return rows, clock_rows, port_rows, faults


def port_key(port):
    """Bus bits in the order of their index."""
    name, _, index = port.partition("[")
    return (name, int(index.rstrip("]")) if index else -1)


# FLOORPLAN AND BUMPS
# The bump sites are those of each plan's own floorplan settings, and the
# feed points those that each sign-off configuration gives its IR check.
def compare_plans(reference_path, path, settings_path):
    rows = []
    faults = []
    settings = tomllib.loads(pathlib.Path(settings_path).read_text())
    old_plan, new_plan = (json.loads(pathlib.Path(name).read_text()) for name in (reference_path, path))

    differences = [f"{key} {describe_value(old_plan.get(key))} against {describe_value(new_plan.get(key))}"
                   for key in ("width", "height", "tile_size", "tiles", "spine", "power_columns", "noc_gap")
                   if old_plan.get(key) != new_plan.get(key)]
    rows.append(("Tiles and power columns of the floorplan", plan_summary(old_plan), plan_summary(new_plan), verdict(differences)))
    faults.extend(f"Tiles and power columns of the floorplan: {difference}" for difference in differences)

    old_sites, new_sites = bump_sites(settings, old_plan), bump_sites(settings, new_plan)
    differences = []
    for net in NETS:
        differences += [f"{net} bump at {site} only in the reference" for site in sorted(set(old_sites[net]) - set(new_sites[net]))]
        differences += [f"{net} bump at {site} only in the new views" for site in sorted(set(new_sites[net]) - set(old_sites[net]))]
    rows.append(("Bump sites", f"{site_count(old_sites)} ({old_plan['name']})", f"{site_count(new_sites)} ({new_plan['name']})",
                 verdict(differences)))
    faults.extend(f"Bump sites: {difference}" for difference in differences)
    return rows, faults


def bump_sites(settings, plan):
    """The centre of every bump of each net, in um."""
    try:
        groups = engine_points(level_settings(settings, plan["name"]), plan)
    except (Failure, KeyError, TypeError, ValueError) as error:
        sys.exit(f"compare_views: no bump map for {plan['name']}: {error}")
    return {net: sorted(group[len(group) // 2][1:] for group in groups[net]) for net in NETS}


def compare_feed_points(reference_path, path):
    old_points, new_points = feed_points(reference_path), feed_points(path)
    differences = []
    for net in sorted(set(old_points) | set(new_points)):
        old_net, new_net = old_points.get(net, []), new_points.get(net, [])
        moved = [f"{net} point {point} only in the reference" for point in sorted(set(old_net) - set(new_net))]
        moved += [f"{net} point {point} only in the new views" for point in sorted(set(new_net) - set(old_net))]
        if not moved and old_net != new_net:
            moved.append(f"{net} points in another order")
        differences += moved
    row = ("IR feed points of the sign-off configuration", point_count(old_points), point_count(new_points), verdict(differences))
    return [row], [f"IR feed points of the sign-off configuration: {difference}" for difference in differences]


def feed_points(path):
    sources = tomllib.loads(pathlib.Path(path).read_text()).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"compare_views: {path} gives no [power] sources")
    return {net: [tuple(point) for point in points] for net, points in sources.items()}


def plan_summary(plan):
    return f"{len(plan['tiles'])} tiles, {len(plan['power_columns'])} columns each"


def describe_value(value):
    text = json.dumps(value)
    return text if len(text) < 80 else text[:76] + " ..."


def site_count(sites):
    return ", ".join(f"{len(sites[net])} {net}" for net in NETS)


def point_count(points):
    return ", ".join(f"{len(points[net])} {net}" for net in sorted(points))


def verdict(differences):
    return "equal" if not differences else f"differs ({len(differences)})"


# TABLES
def signed(value):
    return f"{value:+.1f}" if round(value, 1) != 0 else "0.0"


def shape_count(rects):
    return f"{len(rects)} shape{'' if len(rects) == 1 else 's'}"


def list_table(title, headings, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [headings] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF and Liberty views with a reference's.")
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--reference-libs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--name", default="new")
    parser.add_argument("--transition", type=float, default=20.0, help="ps at the clock and data pins")
    parser.add_argument("--load", type=float, default=5.76, help="fF at the outputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports", choices=sorted(PORT_GROUPS), default="tile",
                        help="port groups, and for the engine its M7 power columns too")
    parser.add_argument("--settings", help="floorplan settings, for the bump sites of each plan")
    parser.add_argument("--reference-plan")
    parser.add_argument("--plan")
    parser.add_argument("--reference-config", help="sign-off configuration, for its IR feed points")
    parser.add_argument("--config")
    parser.add_argument("--faults", help="every difference, one a line")
    parser.add_argument("--ports-csv", help="every arc of every port on both sides")
    options = parser.parse_args()
    if not len(options.corners) == len(options.reference_libs) == len(options.libs):
        sys.exit("compare_views: one Liberty file a corner on each side")
    plans = [options.settings, options.reference_plan, options.plan]
    configs = [options.reference_config, options.config]
    if any(plans) and not all(plans) or any(configs) and not all(configs):
        sys.exit("compare_views: --settings, --reference-plan and --plan go together, and so do both configurations")
    for path in [options.reference_lef, options.lef] + options.reference_libs + options.libs + \
            [name for name in plans + configs if name]:
        if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
            sys.exit(f"compare_views: {path} is missing or empty")

    engine = options.ports == "engine"
    lef_rows, faults = compare_lef(read_lef(options.reference_lef), read_lef(options.lef), columns=engine)
    plan_rows = []
    if all(plans):
        rows, plan_faults = compare_plans(options.reference_plan, options.plan, options.settings)
        plan_rows += rows
        faults += plan_faults
    if all(configs):
        rows, point_faults = compare_feed_points(options.reference_config, options.config)
        plan_rows += rows
        faults += point_faults
    point = {"related_pin_transition": options.transition, "constrained_pin_transition": options.transition,
             "input_net_transition": options.transition, "total_output_net_capacitance": options.load}
    timing_rows, clock_rows, port_rows, liberty_faults = compare_liberty(
        options.corners, options.reference_libs, options.libs, point, PORT_GROUPS[options.ports])
    faults += liberty_faults

    old, new = options.reference_name, options.name
    lines = list_table("LEF abstracts", ["Item", old, new, "Result"],
                       [[item, str(before), str(after), result] for item, before, after, result in lef_rows])
    if plan_rows:
        lines += list_table("Floorplans and bumps", ["Item", old, new, "Result"],
                            [[item, str(before), str(after), result] for item, before, after, result in plan_rows])
    lines += list_table(
        f"Worst arc of each port group (ps, {options.transition:g} ps transitions, {options.load:g} fF load)",
        ["Ports", "Check", "Clock", "Corner", old, new, "Difference", "Largest change at a port"],
        [[row["group"], CHECKS[row["check"]][0], f"``{row['clock']}``", row["corner"],
          f"{row['old']:.1f} (``{row['old_pin']}``)", f"{row['new']:.1f} (``{row['new_pin']}``)",
          signed(row["new"] - row["old"]), f"{signed(row['change'])} (``{row['change_pin']}``)"]
         for row in timing_rows])
    kinds = {"minimum_period": "minimum period", "min_clock_tree_path": "insertion delay, early",
             "max_clock_tree_path": "insertion delay, late"}
    lines += list_table(f"Clock pins (ps, {options.transition:g} ps transition)",
                        ["Pin", "Figure", "Corner", old, new, "Difference"],
                        [[f"``{row['pin']}``", kinds[row["kind"]], row["corner"], f"{row['old']:.1f}",
                          f"{row['new']:.1f}", signed(row["new"] - row["old"])] for row in clock_rows])
    pathlib.Path(options.out).write_text("\n".join(lines))
    print("\n".join(lines))

    if options.ports_csv:
        with open(options.ports_csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["corner", "port", "check", "clock", f"{old} (ps)", f"{new} (ps)", "difference (ps)"])
            for row in port_rows:
                writer.writerow([row["corner"], row["port"], CHECKS[row["check"]][0], row["clock"],
                                 f"{row['old']:.1f}", f"{row['new']:.1f}", f"{row['new'] - row['old']:.1f}"])
    if options.faults:
        pathlib.Path(options.faults).write_text("".join(f"compare_views: FAIL {fault}\n" for fault in faults))

    if faults:
        for fault in faults[:40]:
            print(f"compare_views: FAIL {fault}")
        if len(faults) > 40:
            print(f"compare_views: FAIL and {len(faults) - 40} more differences")
        return 1
    kept = "every pin, obstruction, power column and bump site" if engine else "every pin and obstruction"
    print(f"compare_views: pass, {kept} as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
