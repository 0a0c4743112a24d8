#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys

from abstract import clip, read_pins, rect

CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
STRAP_LAYERS = ["M8", "M9"]


def read_straps(def_text, units):
    """The supply straps, from the special wiring of each net."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if not section:
        sys.exit("engine_abstract: no SPECIALNETS in the DEF")
    straps = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            if layer not in STRAP_LAYERS:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2, half = int(x1), int(y1), int(x2), int(y2), int(width) / 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                sys.exit(f"engine_abstract: diagonal {layer} wire of {name}")
            straps.setdefault(name, []).append((layer, *[value / units for value in box]))
    return straps


def layer_rule(tech_lef, layer, rule):
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", tech_lef, re.S | re.M)
    value = block and re.search(rf"^\s*{rule} ([\d.]+)", block.group(1), re.M)
    if not value:
        sys.exit(f"engine_abstract: no {rule} of {layer} in the technology LEF")
    return float(value.group(1))


def windows(spans):
    """Joins spans that touch or overlap."""
    joined = []
    for start, end in sorted(spans):
        if joined and start <= joined[-1][1]:
            joined[-1] = (joined[-1][0], max(end, joined[-1][1]))
        else:
            joined.append((start, end))
    return joined


def outside_tiles(width, height, tiles):
    """Rectangles that cover the outline less the tiles."""
    xs = sorted({0.0, width, *[x for box in tiles for x in (box[0], box[2])]})
    ys = sorted({0.0, height, *[y for box in tiles for y in (box[1], box[3])]})
    bands = []
    for y1, y2 in zip(ys, ys[1:]):
        spans = []
        for x1, x2 in zip(xs, xs[1:]):
            inside = any(box[0] <= x1 and x2 <= box[2] and box[1] <= y1 and y2 <= box[3] for box in tiles)
            if inside:
                continue
            if spans and spans[-1][1] == x1:
                spans[-1] = (spans[-1][0], x2)
            else:
                spans.append((x1, x2))
        bands.append((y1, y2, spans))

    # Bands with the same spans are joined.
    boxes = []
    open_boxes = {}
    for y1, y2, spans in bands:
        joined = {}
        for span in spans:
            start = open_boxes.pop(span, y1)
            joined[span] = start
        for span, start in open_boxes.items():
            boxes.append((span[0], start, span[1], y1))
        open_boxes = joined
        last = y2
    for span, start in open_boxes.items():
        boxes.append((span[0], start, span[1], last))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def main():
    parser = argparse.ArgumentParser(description="Write the engine's LEF abstract from its routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    plan = json.loads(pathlib.Path(options.floorplan).read_text())
    def_text = pathlib.Path(options.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    width, height = plan["width"], plan["height"]
    if [int(value) for value in die.groups()] != [0, 0, round(width * units), round(height * units)]:
        sys.exit(f"engine_abstract: the DEF gives {die.group(0)}, not the planned {width} x {height} um")
    tech_lef = pathlib.Path(options.tech_lef).read_text()

    pins = read_pins(def_text)
    straps = read_straps(def_text, units)
    spine_west, spine_east = plan["spine"]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {plan['level']}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]

    # PINS
    # Signal ports sit on the south edge of the spine. The supply pins are
    # the M8 and M9 straps, where the SoC's bumps land.
    depth = {}
    spans = {}
    for name, pin in pins.items():
        supply = pin["use"] in ("POWER", "GROUND")
        if supply:
            pin["shapes"] = straps.get(name, [])
            if {shape[0] for shape in pin["shapes"]} != set(STRAP_LAYERS):
                sys.exit(f"engine_abstract: supply {name} has no straps on both of {', '.join(STRAP_LAYERS)}")
        else:
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                if layer not in plan["pin_layers"] or y1 > 0 or x1 < spine_west or x2 > spine_east:
                    sys.exit(f"engine_abstract: port {name} is not on the spine's south edge")
                spacing = layer_rule(tech_lef, layer, "SPACING")
                depth[layer] = max(depth.get(layer, 0.0), y2 + spacing)
                spans.setdefault(layer, []).append((x1 - spacing, x2 + spacing))
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        layer_now = None
        for layer, *box in sorted(clip(pin["shapes"], width, height), key=lambda shape: shape[0]):
            if layer != layer_now:
                lines.append(f"      LAYER {layer} ;")
                layer_now = layer
            lines.append(f"        {rect(box)}")
        lines += ["    END", f"  END {name}"]

    # OBSTRUCTIONS
    # M1 to M6 are closed but for a window over each port, one spacing wider
    # on either side and one spacing deeper than the deepest port of its
    # layer. The spine runs supply straps down to the edge between the ports,
    # and vias of port wires come within 0.1 um of the edge, so a strip open
    # along the edge would hide them. As wide metal the blocks would ask a
    # top wire in a window for the wide spacing, which the window, one
    # spacing wide, cannot give, so they take the rules of a one-track wire.
    # The engine's own shapes keep their spacing from its pins, so a top
    # wire on a pin's footprint keeps it too.
    lines.append("  OBS")
    for layer in CLOSED_LAYERS:
        lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {layer_rule(tech_lef, layer, 'WIDTH'):.3f} ;")
        if layer not in depth:
            lines.append(f"      {rect((0, 0, width, height))}")
            continue
        top = depth[layer]
        lines.append(f"      {rect((0, top, width, height))}")
        left = 0.0
        for start, end in windows(spans[layer]):
            if start > left:
                lines.append(f"      {rect((left, 0, start, top))}")
            left = end
        if left < width:
            lines.append(f"      {rect((left, 0, width, top))}")

    # The SoC's NoC crosses the tiles on M7, so M7 is closed only over the
    # spine, the channels and the power columns. As wide metal the blocks
    # would ask the NoC for the wide spacing, though the engine puts only
    # one-track wires and pads there, so they take the rules of a
    # one-track wire.
    tile_width, tile_height = plan["tile_size"]
    tiles = [(x, y, x + tile_width, y + tile_height) for x, y, _ in plan["tiles"].values()]
    gap = plan["noc_gap"]
    lines.append(f"    LAYER M7 DESIGNRULEWIDTH {layer_rule(tech_lef, 'M7', 'WIDTH'):.3f} ;")
    for box in outside_tiles(width, height, tiles):
        lines.append(f"      {rect(box)}")
    columns = 0
    for x, y, orientation in plan["tiles"].values():
        for offset in plan["power_columns"]:
            center = x + tile_width - offset if orientation == "MY" else x + offset
            lines.append(f"      {rect((center - gap, y, center + gap, y + tile_height))}")
            columns += 1
    lines += ["  END", f"END {plan['level']}", "", "END LIBRARY", ""]

    pathlib.Path(options.out).write_text("\n".join(lines))
    supply = sum(len(straps.get(name, [])) for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    openings = sum(len(windows(spans[layer])) for layer in spans)
    print(f"engine_abstract: {len(pins)} pins, {supply} supply straps, {openings} windows in front of the ports, "
          f"{columns} power columns over {len(tiles)} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
