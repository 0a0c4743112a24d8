#!/usr/bin/env python3
import argparse
import json
import re
import sys

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def components(path):
    cells = {}
    units = None
    inside = False
    name = None
    with open(path) as stream:
        for line in stream:
            match = UNITS.match(line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = [match.group(2), None]
                place = PLACED.search(line)
                if place and name:
                    cells[name][1] = (int(place.group(1)), int(place.group(2)))
    if not cells or not units:
        sys.exit(f"added_cells: no units or no COMPONENTS section in {path}")
    return cells, units


def main():
    parser = argparse.ArgumentParser(description="List the cells of a DEF that its start DEF lacks, fill left out, "
                                     "with their places in um.")
    parser.add_argument("start", help="start DEF, or a spare record with --spares")
    parser.add_argument("final")
    parser.add_argument("--spares", action="store_true", help="list the cells of the spare record instead")
    options = parser.parse_args()

    final, units = components(options.final)
    if options.spares:
        record = json.load(open(options.start))
        added = sorted(cell for cluster in record["clusters"] for cell in cluster["cells"])
        missing = [name for name in added if name not in final]
        if missing:
            sys.exit(f"added_cells: the final DEF has no spare {missing[0]}")
    else:
        start, _ = components(options.start)
        added = sorted(name for name, (master, _) in final.items()
                       if name not in start and not master.startswith(("FILLER", "DECAP")))
    if not added:
        sys.exit("added_cells: the final DEF adds no cell")
    for name in added:
        master, place = final[name]
        if place is None:
            sys.exit(f"added_cells: {name} is not placed")
        print(f"{name} {master} {place[0] / units:.3f} {place[1] / units:.3f}")


if __name__ == "__main__":
    main()
