#!/usr/bin/env python3
"""Print what the spare cells of each level cost in cells, area, leakage and clock load."""

import argparse
import gzip
import json
import re
import sys


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


# Leakage is the mean over the states that the library lists, and the clock
# load is the capacitance of the clock pin.
def read_liberty(paths, cells):
    leakage = {}
    clock_load = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6}[unit.group(1)] if unit else None
        for cell in cells:
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            if scale is None:
                sys.exit(f"spare cost: no leakage unit in {path}")
            depth = 0
            end = start
            for index in range(text.index("{", start), len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    end = index
                    break
            body = text[start:end]
            values = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([-0-9.eE+]+)", body)]
            if not values:
                single = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
                values = [float(single.group(1))] if single else []
            if not values:
                sys.exit(f"spare cost: no leakage for {cell} in {path}")
            leakage[cell] = sum(values) / len(values) * scale
            clock = re.search(r"pin\s*\(\s*CLK\s*\)\s*\{[^}]*?capacitance\s*:\s*([0-9.eE+-]+)", body, re.S)
            if clock:
                clock_load[cell] = float(clock.group(1))
    missing = [cell for cell in cells if cell not in leakage]
    if missing:
        sys.exit(f"spare cost: no Liberty for {' '.join(missing)}")
    return leakage, clock_load


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", nargs="+", required=True, help="level=spares.json")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="level=final DEF, for the level's cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    areas = read_lef_areas(options.lef)
    defs = dict(item.split("=", 1) for item in options.defs)
    rows = []
    for item in options.record:
        level, path = item.split("=", 1)
        record = json.load(open(path))
        masters = {}
        for line in open(defs[level]):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
            if line.startswith("END COMPONENTS"):
                break
        logic = sum(1 for master in masters.values() if not re.match(r"(FILLER|DECAP|TAPCELL)", master) and master in areas
                    and not master.startswith("fake"))
        spares = [cell for cluster in record["clusters"] for cell in cluster["cells"]]
        missing = [cell for cell in spares if cell not in masters]
        if missing:
            sys.exit(f"spare cost: {level} has no {missing[0]} in its DEF")
        kinds = sorted({masters[cell] for cell in spares})
        leakage, clock_load = read_liberty(options.liberty, kinds)
        area = sum(areas[masters[cell]] for cell in spares)
        power = sum(leakage[masters[cell]] for cell in spares)
        flops = [cell for cell in spares if masters[cell] in clock_load]
        load = sum(clock_load[masters[cell]] for cell in flops)
        rows.append((level, len(record["clusters"]), len(spares), logic, len(flops), area, power, load))

    print("level  clusters  spare cells  share of cells  spare flops  area um2  leakage nW  clock load fF")
    for level, clusters, count, logic, flops, area, power, load in rows:
        print(f"{level}  {clusters}  {count}  {100 * count / logic:.2f}%  {flops}  {area:.1f}  {power * 1e9:.1f}  {load:.1f}")


if __name__ == "__main__":
    main()
