#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict

BUSES = ["operand", "codebook", "pull", "result", "res_push", "drain_done", "core_reset", "ring_reset", "ring"]


def simple_table(header, rows):
    """An RST simple table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def worst(values):
    numbers = [float(value) for value in values if value not in ("", "none")]
    return f"{min(numbers):.3f}" if numbers else "none"


def read_run(path):
    """Commit, date and stage of a flat run, and a digest of its inputs."""
    fields = {}
    sums = []
    with open(path) as run:
        for line in run:
            if re.match(r"[0-9a-f]{64}  \S+$", line):
                sums.append(line)
            elif line.split(" ", 1)[0] in ("commit", "date", "stage"):
                fields[line.split(" ", 1)[0]] = line.split(" ", 1)[1].strip()
            else:
                sys.exit(f"bus_tables: {path}: unexpected line {line.strip()!r}")
    if len(fields) != 3 or not sums:
        sys.exit(f"bus_tables: {path} lacks the commit, date, stage or checksums of the run")
    fields["digest"] = hashlib.sha256("".join(sums).encode()).hexdigest()[:12]
    return fields


def main():
    parser = argparse.ArgumentParser(description="Tables of the bus plan from the flat timing and layer runs.")
    parser.add_argument("--run", required=True, help="run.txt of the flat timing")
    parser.add_argument("--slack", required=True, help="summary CSV of the flat timing")
    parser.add_argument("--layers", required=True, help="CSV of bus_layers.py")
    parser.add_argument("--stations", required=True, help="station CSV of bus_layers.py")
    args = parser.parse_args()

    run = read_run(args.run)
    print(f"Flat timing of the {run['stage']} databases with input digest ``{run['digest']}``, "
          f"run on {run['date']} at commit {run['commit']}\n")

    slack = defaultdict(dict)
    order = []
    with open(args.slack) as table:
        for row in csv.DictReader(table):
            key = (row["mode"], row["bus"], row["segment"], row["row"])
            if row["bus"] != "all" and key not in order:
                order.append(key)
            slack[key][(row["corner"], row["check"])] = row["slack_ns"]
            slack[key][(row["corner"], row["check"]), "failing"] = row["failing_endpoints"]
            slack[key]["stage"] = (row["stage"], row["parasitics"])

    print("Worst slack per path group (ns), with the failing endpoints in brackets\n")
    groups = []
    for key, values in slack.items():
        mode, bus, group, _ = key
        if bus == "all":
            groups.append([mode, group, *[f"{values[check]} ({values[check, 'failing']})" if check in values else ""
                                          for check in (("slow", "setup"), ("slow", "hold"), ("fast", "hold"))]])
    print(simple_table(["Mode", "Path group", "Setup SS", "Hold SS", "Hold FF"], groups))

    print("\nSegments in func mode (ns)\n")
    rows = []
    for key in order:
        mode, bus, segment, row = key
        if mode != "func":
            continue
        values = slack[key]
        rows.append([bus, segment, row, values.get(("slow", "setup"), ""), values.get(("slow", "hold"), ""),
                     values.get(("fast", "hold"), "")])
    print(simple_table(["Bus", "Segment", "Row", "Setup SS", "Hold SS", "Hold FF"], rows))

    print("\nWorst of each bus in shift mode (ns)\n")
    by_bus = defaultdict(lambda: defaultdict(list))
    for key in order:
        mode, bus, _, _ = key
        if mode == "shift":
            for check in (("slow", "setup"), ("slow", "hold"), ("fast", "hold")):
                by_bus[bus][check].append(slack[key].get(check, ""))
    print(simple_table(["Bus", "Setup SS", "Hold SS", "Hold FF"],
                       [[bus, worst(by_bus[bus][("slow", "setup")]), worst(by_bus[bus][("slow", "hold")]),
                         worst(by_bus[bus][("fast", "hold")])] for bus in BUSES if bus in by_bus]))

    with open(args.layers) as table:
        reader = csv.DictReader(table)
        layers = [name for name in reader.fieldnames if name.startswith("M")]
        layer_rows = [[row["bus"], row["segment"], row["nets"], row["routed_um"], *[row[name] for name in layers],
                       row["over_tiles_um"], row["longest_um"], row["hpwl_um"]] for row in reader]
    print("\nWire per layer (um)\n")
    print(simple_table(["Bus", "Segment", "Nets", "Routed", *layers, "Over tiles", "Longest", "HPWL"], layer_rows))

    with open(args.stations) as table:
        station_rows = [[row["station"], row["stage"], row["registers"], row["median_x_um"], row["low_y_um"],
                         row["median_y_um"], row["high_y_um"]] for row in csv.DictReader(table)]
    print("\nStation registers (um)\n")
    print(simple_table(["Station", "Stage", "Registers", "Median x", "y, 10%", "Median y", "y, 90%"], station_rows))


if __name__ == "__main__":
    main()
