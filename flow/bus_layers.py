#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import statistics
import sys
from collections import defaultdict

TILES = ["u_tile_w0", "u_tile_e0", "u_tile_w1", "u_tile_e1", "u_tile_w2", "u_tile_e2", "u_tile_w3", "u_tile_e3"]
RING_ORDER = ["master", "u_tile_w0", "u_tile_e0", "u_tile_e1", "u_tile_w1", "u_tile_w2", "u_tile_e2", "u_tile_e3", "u_tile_w3"]
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


# SEGMENTS
# Each segment is (bus, name, sources, sinks). A side is a list of register
# patterns, or ("tile", tiles, pin patterns) for pins of tile instances.
def station(row):
    return f"u_station_r{row}"


def row_tiles(row):
    return [f"u_tile_w{row}", f"u_tile_e{row}"]


def all_rows(pattern):
    return [pattern.format(station=station(row)) for row in range(4)]


def tile_side(tiles, pins):
    return ("tile", tiles, pins)


def segments():
    every_tile = TILES
    items = [
        ("operand", "E0 port to E1 head", ["u_operand_buffer.port_*"], ["u_operand_buffer.head_*"]),
        ("operand", "E1 head to E2 trunk", ["u_operand_buffer.*"], all_rows("{station}.trunk_op_*")),
        ("operand", "E2 trunk to E3 row", all_rows("{station}.trunk_op_*"), all_rows("{station}.row_op_*")),
        ("operand", "E3 row to E4 tile", all_rows("{station}.row_op_*"), tile_side(every_tile, ["op_*"])),
        ("codebook", "port to head", ["u_codebook_fanout.port_*"], ["u_codebook_fanout.head_*"]),
        ("codebook", "head to trunk", ["u_codebook_fanout.*"], all_rows("{station}.trunk_cb_*")),
        ("codebook", "trunk to row", all_rows("{station}.trunk_cb_*"), all_rows("{station}.row_cb_*")),
        ("codebook", "row to tile", all_rows("{station}.row_cb_*"), tile_side(every_tile, ["cb_*"])),
        ("pull", "collector to trunk", ["u_result_collector.res_pull*"], all_rows("{station}.trunk_res_pull*")),
        ("pull", "trunk to row", all_rows("{station}.trunk_res_pull*"), all_rows("{station}.row_res_pull*")),
        ("pull", "row to tile", all_rows("{station}.row_res_pull*"), tile_side(every_tile, ["res_pull"])),
        ("result", "tile to row", tile_side(every_tile, ["res_valid", "res_data*"]),
         all_rows("{station}.row_res_valid*") + all_rows("{station}.row_res_data*")),
        ("result", "row to trunk", all_rows("{station}.row_res_valid*") + all_rows("{station}.row_res_data*"),
         all_rows("{station}.trunk_res_valid*") + all_rows("{station}.trunk_res_data*")),
        ("result", "trunk to capture", all_rows("{station}.trunk_res_valid*") + all_rows("{station}.trunk_res_data*"),
         ["u_result_collector.capture_*"]),
        ("res_push", "tile to row", tile_side(every_tile, ["res_push"]), all_rows("{station}.row_res_push*")),
        ("res_push", "row to trunk", all_rows("{station}.row_res_push*"), all_rows("{station}.trunk_res_push*")),
        ("res_push", "trunk to collector", all_rows("{station}.trunk_res_push*"), ["u_result_collector.push_seen*"]),
        ("drain_done", "tile to row", tile_side(every_tile, ["drain_done"]), all_rows("{station}.row_drain_done*")),
        ("drain_done", "row to trunk", all_rows("{station}.row_drain_done*"), all_rows("{station}.trunk_drain_done*")),
        ("drain_done", "trunk to issue", all_rows("{station}.trunk_drain_done*"), ["u_operand_buffer.drain_done_seen*"]),
        ("core_reset", "synchronizer to trunk", ["u_core_reset_sync.sync_stage2*"], all_rows("{station}.trunk_core_reset_n*")),
        ("core_reset", "trunk to row", all_rows("{station}.trunk_core_reset_n*"), all_rows("{station}.row_core_reset_n*")),
        ("core_reset", "row to tile", all_rows("{station}.row_core_reset_n*"), tile_side(every_tile, ["rst_n"])),
        ("ring_reset", "synchronizer to trunk", ["u_ring_reset_sync.sync_stage2*"], all_rows("{station}.trunk_ring_reset_n*")),
        ("ring_reset", "trunk to row", all_rows("{station}.trunk_ring_reset_n*"), all_rows("{station}.row_ring_reset_n*")),
        ("ring_reset", "row to tile", all_rows("{station}.row_ring_reset_n*"), tile_side(every_tile, ["ring_rst_n"])),
    ]
    ring_in = ["ring_in_valid", "ring_in_data*"]
    ring_out = ["ring_out_valid", "ring_out_data*"]
    for source, target in zip(RING_ORDER, RING_ORDER[1:]):
        if source == "master":
            items.append(("ring", f"master to {target}", ["u_ring_master.entry_valid*", "u_ring_master.entry_data*"],
                          tile_side([target], ring_in)))
        else:
            items.append(("ring", f"{source} to {target}", tile_side([source], ring_out), tile_side([target], ring_in)))
    items.append(("ring", f"{RING_ORDER[-1]} to master", tile_side([RING_ORDER[-1]], ring_out),
                  ["u_ring_master.ring_out_valid*", "u_ring_master.ring_out_data*"]))
    return items


# LEF
def read_lef(paths):
    """Output pins and size of every macro."""
    outputs = defaultdict(set)
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "RECT" and pin and pin not in pins[macro]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs, sizes, pins


# DEF
def def_tokens(path, section):
    """Tokens of one section of a DEF, from its header to its END."""
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            yield from line.split()


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000.0
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break

    components = {}
    tokens = def_tokens(path, "COMPONENTS")
    for token in tokens:
        if token != "-":
            continue
        name = unescape(next(tokens))
        cell = next(tokens)
        location = None
        for word in tokens:
            if word in ("PLACED", "FIXED", "COVER"):
                next(tokens)
                x, y = float(next(tokens)) / units, float(next(tokens)) / units
                next(tokens)
                location = (x, y, next(tokens))
            elif word == ";":
                break
        components[name] = (cell, location)

    ports = {}
    tokens = def_tokens(path, "PINS")
    for token in tokens:
        if token != "-":
            continue
        name = unescape(next(tokens))
        for word in tokens:
            if word in ("PLACED", "FIXED", "COVER"):
                next(tokens)
                ports[name] = (float(next(tokens)) / units, float(next(tokens)) / units)
            elif word == ";":
                break

    nets = {}
    tokens = def_tokens(path, "NETS")
    for token in tokens:
        if token != "-":
            continue
        name = unescape(next(tokens))
        pins = []
        wires = []
        layer = None
        previous = None
        word = next(tokens)
        while word != ";":
            if word == "(" and layer is None:
                owner, pin = unescape(next(tokens)), unescape(next(tokens))
                while next(tokens) != ")":
                    pass
                pins.append((owner, pin))
            elif word in ROUTING_KEYWORDS or word == "NEW":
                layer = next(tokens)
                previous = None
            elif word == "(" and layer is not None:
                values = []
                for value in tokens:
                    if value == ")":
                        break
                    values.append(value)
                x = previous[0] if values[0] == "*" else float(values[0]) / units
                y = previous[1] if values[1] == "*" else float(values[1]) / units
                if previous is not None and (x, y) != previous:
                    wires.append((layer, previous, (x, y)))
                previous = (x, y)
            elif word == "RECT":
                while next(tokens) != ")":
                    pass
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                next(tokens)
            elif word == "VIRTUAL":
                previous = None
            elif word == "+" and layer is not None:
                layer = "done"
            word = next(tokens)
        nets[name] = (pins, wires)
    return components, ports, nets


# CONNECTIVITY
class Design:
    def __init__(self, components, ports, nets, outputs, sizes, macro_pins):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.outputs = outputs
        self.sizes = sizes
        self.macro_pins = macro_pins
        self.net_of = {}
        for name, (pins, _) in nets.items():
            for pin in pins:
                self.net_of[pin] = name

    def cell(self, instance):
        return self.components[instance][0]

    def is_register(self, instance):
        return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", self.cell(instance)) is not None

    def is_logic(self, instance):
        cell = self.cell(instance)
        return cell in self.outputs and not self.is_register(instance) and not cell.startswith("ICG") \
            and cell != "mve_tile" and instance not in TILES

    def registers(self, patterns):
        return [name for name in self.components
                if self.is_register(name) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]

    def side_pins(self, side, direction):
        """Pins (instance, pin) of a side, its outputs as sources or inputs as sinks."""
        if isinstance(side, tuple):
            _, tiles, patterns = side
            found = []
            for owner, pin in self.net_of:
                if owner in tiles and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    found.append((owner, pin))
            return found
        found = []
        for instance in self.registers(side):
            if direction == "out":
                found += [(instance, pin) for pin in self.outputs[self.cell(instance)]]
            else:
                found.append((instance, "D"))
        return [pin for pin in found if pin in self.net_of]

    def segment_nets(self, sources, sinks):
        """Nets on the way from the sources to the sinks, through logic alone,
        and the longest distance from a source to a sink that it reaches."""
        sink_pins = set(self.side_pins(sinks, "in"))
        reached = {}

        def visit(net, depth):
            if net in reached:
                return reached[net]
            reached[net] = set()
            found = set()
            for owner, pin in self.nets[net][0]:
                if (owner, pin) in sink_pins:
                    found.add((owner, pin))
                elif owner != "PIN" and depth < 40 and self.is_logic(owner) and pin not in self.outputs[self.cell(owner)]:
                    for output in self.outputs[self.cell(owner)]:
                        next_net = self.net_of.get((owner, output))
                        if next_net:
                            found |= visit(next_net, depth + 1)
            reached[net] = found
            return found

        longest = 0.0
        for source in self.side_pins(sources, "out"):
            start = self.pin_location(*source)
            for sink in visit(self.net_of[source], 0):
                end = self.pin_location(*sink)
                if start and end:
                    longest = max(longest, abs(end[0] - start[0]) + abs(end[1] - start[1]))
        return sorted(net for net, found in reached.items() if found), len(sink_pins), longest

    def tile_boxes(self):
        boxes = []
        for tile in TILES:
            cell, (x, y, _) = self.components[tile]
            width, height = self.sizes[cell]
            boxes.append((x, y, x + width, y + height))
        return boxes

    def pin_location(self, owner, pin):
        if owner == "PIN":
            return self.ports.get(pin)
        cell, location = self.components[owner]
        if location is None:
            return None
        x, y, orientation = location
        offset = self.macro_pins.get(cell, {}).get(pin)
        if offset is None:
            return (x, y)
        width, height = self.sizes[cell]
        dx, dy = offset
        if orientation in ("FN", "S"):
            dx = width - dx
        if orientation in ("FS", "S"):
            dy = height - dy
        return (x + dx, y + dy)

    def half_perimeter(self, net):
        points = [self.pin_location(owner, pin) for owner, pin in self.nets[net][0]]
        points = [point for point in points if point is not None]
        if len(points) < 2:
            return 0.0
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)


def overlap(wire, box):
    """Length of a Manhattan wire inside a box."""
    (x1, y1), (x2, y2) = wire
    left, bottom, right, top = box
    if y1 == y2:
        if not bottom < y1 < top:
            return 0.0
        return max(0.0, min(max(x1, x2), right) - max(min(x1, x2), left))
    if x1 == x2:
        if not left < x1 < right:
            return 0.0
        return max(0.0, min(max(y1, y2), top) - max(min(y1, y2), bottom))
    return 0.0


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Wire length per layer of the engine's spine bus segments.")
    parser.add_argument("--def", dest="def_path", required=True, help="engine DEF, routed or placed")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the tile's abstract")
    parser.add_argument("--out", required=True, help="CSV of the segments")
    parser.add_argument("--stations", required=True, help="CSV of the station register positions")
    args = parser.parse_args()

    outputs, sizes, macro_pins = read_lef(args.lef)
    components, ports, nets = read_def(args.def_path)
    if "mve_tile" not in sizes or any(tile not in components for tile in TILES):
        sys.exit("bus_layers: the DEF or LEF lacks the tiles")
    design = Design(components, ports, nets, outputs, sizes, macro_pins)
    boxes = design.tile_boxes()
    routed = any(wires for _, wires in nets.values())
    layers = sorted({layer for _, wires in nets.values() for layer, _, _ in wires}, key=lambda name: int(name[1:]))

    rows = []
    empty = []
    for bus, name, sources, sinks in segments():
        segment_nets, sink_count, longest = design.segment_nets(sources, sinks)
        if not segment_nets:
            empty.append(f"{bus} {name}")
        by_layer = defaultdict(float)
        over_tiles = 0.0
        for net in segment_nets:
            for layer, start, end in nets[net][1]:
                by_layer[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
                over_tiles += sum(overlap((start, end), box) for box in boxes)
        rows.append({"bus": bus, "segment": name, "nets": len(segment_nets), "sinks": sink_count,
                     "routed_um": round(sum(by_layer.values()), 1),
                     **{layer: round(by_layer[layer], 1) for layer in layers},
                     "over_tiles_um": round(over_tiles, 1), "longest_um": round(longest, 1),
                     "hpwl_um": round(sum(design.half_perimeter(net) for net in segment_nets), 1)})

    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["bus", "segment", "nets", "sinks", "routed_um", *layers,
                                                 "over_tiles_um", "longest_um", "hpwl_um"])
        writer.writeheader()
        writer.writerows(rows)

    # Station registers, by stage, with the spread of their heights
    with open(args.stations, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["station", "stage", "registers", "median_x_um", "low_y_um", "median_y_um", "high_y_um"])
        for row in range(4):
            for stage in ("trunk", "row"):
                placed = [components[name][1] for name in design.registers([f"{station(row)}.{stage}_*"])]
                placed = [location for location in placed if location]
                if not placed:
                    empty.append(f"{station(row)} {stage} registers")
                    continue
                heights = statistics.quantiles([y for _, y, _ in placed], n=10)
                writer.writerow([station(row), stage, len(placed),
                                 round(statistics.median(x for x, _, _ in placed), 1), round(heights[0], 1),
                                 round(statistics.median(y for _, y, _ in placed), 1), round(heights[-1], 1)])

    # Every signal wire of the engine over a tile
    crossing = defaultdict(float)
    for net, (_, wires) in nets.items():
        for layer, start, end in wires:
            length = sum(overlap((start, end), box) for box in boxes)
            if length > 0:
                crossing[layer] += length
    longest = max(((sum(overlap((start, end), box) for _, start, end in wires for box in boxes), net)
                   for net, (_, wires) in nets.items()), default=(0.0, ""))

    print(f"bus_layers: {'routed' if routed else 'placed, no wires: half-perimeter estimates only'}, "
          f"{len(rows)} segments")
    for row in rows:
        print(f"  {row['bus']:<10} {row['segment']:<22} {row['nets']:>4} nets {row['routed_um']:>8} um routed"
              f" {row['over_tiles_um']:>6} um over tiles {row['longest_um']:>6} um longest {row['hpwl_um']:>8} um hpwl")
    print("  engine signal wire over tiles, by layer: "
          + (", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(crossing.items())) or "none"))
    print(f"  most over tiles: {longest[1]} {longest[0]:.3f} um")
    if empty:
        sys.exit("bus_layers: nothing found for " + "; ".join(empty))


if __name__ == "__main__":
    main()
