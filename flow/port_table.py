#!/usr/bin/env python3

import argparse
import csv
import pathlib
import sys

SOURCES = ["model", "engine", "flat", "model_pin", "engine_pin"]
GROUPS = {"operand": "op_*", "codebook": "cb_*", "result": "res_*", "ring": "ring_*"}
DIRECTIONS = {"input": "inputs", "output": "outputs"}


def read_rows(directory, source, corner):
    name, _, reference = source.partition("_")
    path = directory / f"{name}_{corner}{'_' + reference if reference else ''}.csv"
    if not path.is_file():
        sys.exit(f"port_table: no {path}")
    rows = {}
    with path.open() as stream:
        for row in csv.DictReader(stream):
            rows[(row["group"], row["direction"], row["check"])] = row
    if not rows:
        sys.exit(f"port_table: {path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the engine's port timing from its model and flat.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directory = pathlib.Path(options.dir)
    table = []
    for corner in options.corners:
        runs = {source: read_rows(directory, source, corner) for source in SOURCES}
        keys = list(runs["flat"])
        for source in SOURCES:
            if sorted(runs[source]) != sorted(keys):
                sys.exit(f"port_table: {source} at {corner} has other port groups than flat")
        for key in keys:
            slacks = {source: float(runs[source][key]["slack_ns"]) for source in SOURCES}
            memory = any(runs[source][key]["memory"] == "yes" for source in SOURCES)
            table.append({"corner": corner, "group": key[0], "direction": key[1], "check": key[2], **slacks,
                          "difference": slacks["model"] - slacks["flat"],
                          "at_pin": slacks["model_pin"] - slacks["engine_pin"], "memory": "yes" if memory else "no"})

    with open(options.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["corner", "group", "direction", "check", "model_ns", "engine_ns", "flat_ns",
                         "model_less_flat_ns", "model_pin_ns", "engine_pin_ns", "model_less_engine_at_pin_ns", "memory"])
        for row in table:
            writer.writerow([row["corner"], row["group"], row["direction"], row["check"], f"{row['model']:.3f}",
                             f"{row['engine']:.3f}", f"{row['flat']:.3f}", f"{row['difference']:+.3f}",
                             f"{row['model_pin']:.3f}", f"{row['engine_pin']:.3f}", f"{row['at_pin']:+.3f}",
                             row["memory"]])

    # One list table a corner, for the integration notes
    for corner in options.corners:
        print(f".. list-table:: Worst port slack at the {corner} corner (ns)")
        print("   :header-rows: 1\n")
        for heading in ["Ports", "Check", "Model", "Engine alone", "Flat", "Model less flat"]:
            print(f"   {'*' if heading == 'Ports' else ' '} - {heading}")
        for row in table:
            if row["corner"] != corner:
                continue
            ports = f"``{GROUPS[row['group']]}`` {DIRECTIONS[row['direction']]}"
            if row["memory"] == "yes":
                ports += " (through an SRAM)"
            cells = [ports, row["check"], f"{row['model']:.3f}", f"{row['engine']:.3f}", f"{row['flat']:.3f}",
                     f"{row['difference']:+.3f}"]
            print(f"   * - {cells[0]}")
            for cell in cells[1:]:
                print(f"     - {cell}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
