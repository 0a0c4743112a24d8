#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.M | re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def main():
    parser = argparse.ArgumentParser(description="Write a hook that gives every signal pin the shape that a reference DEF has.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = pathlib.Path(options.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"reference pins: no PINS section in {options.def_file}")

    lines = ["# PINS",
             f"# Every signal pin with the shape that {pathlib.Path(options.def_file).name} of the reference layout gives it.",
             "set ::block [ord::get_db_block]",
             "set ::tech [ord::get_db_tech]",
             f"set ::reference_scale [expr {{[$::tech getDbUnitsPerMicron] / {units}}}]",
             "proc reference_pin {name layer x1 y1 x2 y2} {",
             "  set term [$::block findBTerm $name]",
             "  if {$term eq \"NULL\"} {",
             "    error \"reference pins: no port $name\"",
             "  }",
             "  set pin [odb::dbBPin_create $term]",
             "  set box {}",
             "  foreach value [list $x1 $y1 $x2 $y2] {",
             "    lappend box [expr {$value * $::reference_scale}]",
             "  }",
             "  odb::dbBox_create $pin [$::tech findLayer $layer] {*}$box",
             "  $pin setPlacementStatus FIRM",
             "}"]
    count = 0
    for name, _net, body in PIN.findall(section.group(1)):
        if "+ SPECIAL" in body:
            continue
        layers = LAYER.findall(body)
        placed = PLACED.search(body)
        if len(layers) != 1 or not placed:
            sys.exit(f"reference pins: {name} has {len(layers)} shapes or no placement")
        layer, x1, y1, x2, y2 = layers[0]
        x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if orientation == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orientation == "S":
            box = (x - x2, y - y2, x - x1, y - y1)
        else:
            sys.exit(f"reference pins: {name} is placed {orientation}, which is not handled")
        lines.append(f"reference_pin {{{name}}} {layer} {box[0]} {box[1]} {box[2]} {box[3]}")
        count += 1
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"reference pins: {count} pins from {options.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
