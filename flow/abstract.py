#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys
import tomllib

CLOSED_LAYERS = ["M1", "M2", "M3"]


def read_pins(def_text):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M)
    if not section:
        sys.exit("abstract: no PINS in the DEF")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                sys.exit(f"abstract: pin {name} has orientation {orientation}")
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+)(?: \+ \w+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x0 + int(x1)) / units, (y0 + int(y1)) / units,
                               (x0 + int(x2)) / units, (y0 + int(y2)) / units))
        pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})["shapes"] += shapes
    return pins


def clip(shapes, width, height):
    """Supply straps reach half a rail past the outline; the abstract ends at it."""
    return [(layer, max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
            for layer, x1, y1, x2, y2 in shapes]


def rect(values):
    return "RECT " + " ".join(f"{value:.3f}" for value in values) + " ;"


def main():
    parser = argparse.ArgumentParser(description="Write the tile's LEF abstract from its placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    plan = json.loads(pathlib.Path(options.floorplan).read_text())
    settings = tomllib.loads(pathlib.Path(options.settings).read_text())
    pins = read_pins(pathlib.Path(options.def_file).read_text())
    width, height = plan["width"], plan["height"]
    m6_width = settings["grid"]["m6_pitch"] / 2
    edge = plan["pin_depth"] + 0.1

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {plan['level']}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    straps = []
    for name, pin in pins.items():
        # Rails end on the outline in pieces that the grid marks as pins. Only
        # the M5 straps are the tile's supply pins.
        if pin["use"] in ("POWER", "GROUND"):
            pin["shapes"] = [shape for shape in pin["shapes"] if shape[0] == "M5"]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        if pin["use"] in ("POWER", "GROUND"):
            lines.append("    SHAPE ABUTMENT ;")
        lines.append("    PORT")
        for layer, *box in clip(pin["shapes"], width, height):
            lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
            if layer == "M5":
                straps.append(box)
        lines += ["    END", f"  END {name}"]

    # OBSTRUCTIONS
    # M1 to M4 are closed but for the pin edge, and M5 between the supply
    # pins. M6 stays open on the reserved tracks, where the top routes.
    lines.append("  OBS")
    for layer in CLOSED_LAYERS:
        lines += [f"    LAYER {layer} ;", f"      {rect((0, 0, width, height))}"]
    lines += ["    LAYER M4 ;", f"      {rect((edge, 0, width, height))}"]

    spacing = 0.024
    lines.append("    LAYER M5 ;")
    left = 0.0
    for x1, _, x2, _ in sorted(straps):
        if x1 - spacing > left:
            lines.append(f"      {rect((left, 0, x1 - spacing, height))}")
        left = x2 + spacing
    if left < width:
        lines.append(f"      {rect((left, 0, width, height))}")

    # A reserved track keeps its own width and one spacing on either side.
    # The blocks between reserved tracks stand for the tile's own wires, one
    # track wide, so they take the spacing of a track-wide wire. As wide
    # metal they would ask 0.072 um of every pad and wire on the reserved
    # track, which has 0.032 um.
    lines.append(f"    LAYER M6 DESIGNRULEWIDTH {m6_width:.3f} ;")
    bottom = 0.0
    for y in plan["reserved_m6"]:
        if y - 1.5 * m6_width > bottom:
            lines.append(f"      {rect((0, bottom, width, y - 1.5 * m6_width))}")
        bottom = y + 1.5 * m6_width
    if bottom < height:
        lines.append(f"      {rect((0, bottom, width, height))}")
    lines += ["  END", f"END {plan['level']}", "", "END LIBRARY", ""]

    pathlib.Path(options.out).write_text("\n".join(lines))
    print(f"abstract: {len(pins)} pins, {len(plan['reserved_m6'])} open M6 tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
