#!/usr/bin/env python3

import argparse
import csv
import json
import math
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb
import numpy

WINDOW = 10.0                # um, before the sample fits its windows to the die
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)   # V1 to V9
MARGIN = 1.0                 # um around a window that its clip may reach
EPSILON = 1e-6
RAN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
NUMBER = r"-?\d+(?:\.\d+)?"
MARKER = re.compile(rf"(\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")
KINDS = ("tile", "spine", "channel", "edge")
LISTED = 40                  # markers of a broken rule listed in the summary


class Failure(Exception):
    pass


def rounded(value):
    return round(value, 3)


# DRAWS

def read_report(folder, level):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{folder} has no report.json")
    report = json.loads(path.read_text())
    if report.get("name") != level:
        raise Failure(f"{path} is a run of {report.get('name')}, not of {level}")
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise Failure(f"{path} has no drc check")
    status = check.get("status")
    if status not in ("pass", "fail"):
        raise Failure(f"{path} gives DRC as {status}")

    ran = [match for match in (RAN.search(note) for note in check.get("notes", [])) if match]
    if len(ran) != 1:
        raise Failure(f"{path} does not say how many windows the deck ran on")
    violations = report.get("figures", {}).get("drc_violations")
    if not isinstance(violations, int):
        raise Failure(f"{path} gives no count of DRC violations")
    failed_rules = sorted(item["name"][len("rule/"):] for item in check.get("items", [])
                          if item.get("status") == "fail" and item.get("name", "").startswith("rule/"))
    if status == "pass" and (violations or failed_rules):
        raise Failure(f"{path} passes DRC with {violations} violations")
    if status == "fail" and not (violations and failed_rules):
        raise Failure(f"{path} fails DRC without a broken rule, so the deck did not run through")

    layout = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(layout) != 1:
        raise Failure(f"{path} names {len(layout)} DEF inputs, not one")
    return {
        "status": status,
        "violations": violations,
        "failed_rules": failed_rules,
        "seconds": check.get("seconds"),
        "ran": int(ran[0].group(1)),
        "total": int(ran[0].group(2)),
        "def": report["inputs"][layout[0]],
    }


def window_files(folder, count):
    drc = folder / "drc"
    found = sorted(int(path.stem[len("window"):]) for path in drc.glob("window*.gds"))
    if found != list(range(count)):
        raise Failure(f"{drc} holds {len(found)} window clips, and the report says the deck ran on {count}")
    windows = []
    for index in found:
        files = [drc / f"window{index}{suffix}" for suffix in (".gds", ".lyrdb")]
        for path in files:
            if not path.is_file() or path.stat().st_size == 0:
                raise Failure(f"{path} is missing or empty")
        windows.append(files)
    return windows


def read_database(path):
    root = None
    for _, element in ElementTree.iterparse(path, events=("end",)):
        if element.tag == "item":
            element.clear()
        root = element
    if root is None or root.tag != "report-database":
        raise Failure(f"{path} is not a marker database")


def read_markers(folder, rules):
    path = folder / "drc" / "violations.txt"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    markers = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = MARKER.fullmatch(line.strip())
            if match is None:
                raise Failure(f"{path}:{number}: line not read: {line.strip()[:80]}")
            if match.group(1) in rules:
                markers.append((match.group(1), *(float(value) for value in match.groups()[1:])))
    missing = sorted(set(rules) - {rule for rule, *_ in markers})
    if missing:
        raise Failure(f"{path} has no marker of the broken rules {' '.join(missing)}")
    return markers


def die_area(folder):
    path = folder / "layout" / "final.def"
    if not path.is_file():
        raise Failure(f"{folder} has no layout/final.def")
    units = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(NUMBER, word)]
                if units is None or len(numbers) != 4:
                    raise Failure(f"{path} gives its die area in a form that is not read here")
                return tuple(rounded(number / units) for number in numbers)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Failure(f"{path} has no DIEAREA")


# WINDOWS
# Each clip holds whole shapes that touch its window, so long wires reach far
# beyond it. Vias are short, and their centres place the clip on the grid.

class Grid:
    def __init__(self, die):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns = math.ceil((self.x1 - self.x0) / WINDOW - EPSILON)
        self.rows = math.ceil((self.y1 - self.y0) / WINDOW - EPSILON)
        self.width = (self.x1 - self.x0) / self.columns
        self.height = (self.y1 - self.y0) / self.rows

    def box(self, column, row):
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)

    def name(self, column, row):
        return f"c{column:02d}r{row:02d}"


def via_boxes(path):
    options = kdb.LoadLayoutOptions()
    layer_map = kdb.LayerMap()
    for position, number in enumerate(VIA_LAYERS):
        layer_map.map(kdb.LayerInfo(number, 0), position)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(str(path), options)
    if len(layout.top_cells()) != 1:
        raise Failure(f"{path} has {len(layout.top_cells())} top cells")
    boxes = []
    for index in layout.layer_indexes():
        shapes = layout.top_cell().begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    return numpy.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu


def locate(path, grid):
    boxes = via_boxes(path)
    if len(boxes) == 0:
        raise Failure(f"{path} holds no via, so its window cannot be placed")
    center_x = numpy.median((boxes[:, 0] + boxes[:, 2]) / 2)
    center_y = numpy.median((boxes[:, 1] + boxes[:, 3]) / 2)
    column = int((center_x - grid.x0) // grid.width)
    row = int((center_y - grid.y0) // grid.height)
    if not (0 <= column < grid.columns and 0 <= row < grid.rows):
        raise Failure(f"{path} lies outside the die")
    left, bottom, right, top = grid.box(column, row)
    inside = ((boxes[:, 0] >= left - MARGIN) & (boxes[:, 2] <= right + MARGIN)
              & (boxes[:, 1] >= bottom - MARGIN) & (boxes[:, 3] <= top + MARGIN))
    if not inside.all():
        raise Failure(f"{path}: {numpy.count_nonzero(~inside)} of its {len(boxes)} vias lie farther than "
                      f"{MARGIN} um from window {grid.name(column, row)}, so the clip does not fit the grid")
    return column, row


# KINDS
# A window that reaches the spine or a channel is of that kind. Of the rest,
# one that reaches the die's outline, or lies in no single tile, is an edge
# window, and the others are the tiles' own.

def overlaps(low, high, start, end):
    return low < end - EPSILON and high > start + EPSILON


def window_kind(box, plan, grid):
    if plan is None:
        return "tile"
    left, bottom, right, top = box
    if overlaps(left, right, *plan["spine"]):
        return "spine"
    if any(overlaps(bottom, top, start, end) for start, end in plan["channels"]):
        return "channel"
    if (left <= grid.x0 + EPSILON or bottom <= grid.y0 + EPSILON
            or right >= grid.x1 - EPSILON or top >= grid.y1 - EPSILON):
        return "edge"
    tile_width, tile_height = plan["tile_size"]
    for x, y, orientation in plan["tiles"].values():
        width, height = (tile_height, tile_width) if "90" in orientation or "270" in orientation else (tile_width, tile_height)
        if left >= x - EPSILON and right <= x + width + EPSILON and bottom >= y - EPSILON and top <= y + height + EPSILON:
            return "tile"
    return "edge"


# COVERAGE

def holder(grid, positions, box):
    center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    best = None
    for position in positions:
        left, bottom, right, top = grid.box(*position)
        if left - MARGIN <= center_x <= right + MARGIN and bottom - MARGIN <= center_y <= top + MARGIN:
            distance = abs(center_x - (left + right) / 2) + abs(center_y - (bottom + top) / 2)
            if best is None or distance < best[0]:
                best = (distance, position)
    return best[1] if best else None


def collect(level, draws, plan):
    grid = None
    layout = None
    checked = {}
    found = []
    summary = []
    for seed, folder in draws:
        report = read_report(folder, level)
        die = die_area(folder)
        if grid is None:
            grid = Grid(die)
            layout = (die, report["def"])
            if plan is not None and [plan["width"], plan["height"]] != [rounded(die[2] - die[0]), rounded(die[3] - die[1])]:
                raise Failure(f"the floorplan is of a {plan['width']} by {plan['height']} die, not {die}")
        elif (die, report["def"]) != layout:
            raise Failure(f"{folder} checked another layout than the first draw")
        if report["total"] != grid.columns * grid.rows:
            raise Failure(f"{folder}: the report counts {report['total']} windows, "
                          f"and the die has {grid.columns} x {grid.rows}")

        drawn = {}
        for gds, database in window_files(folder, report["ran"]):
            position = locate(gds, grid)
            if position in drawn:
                raise Failure(f"{gds} is a second clip of window {grid.name(*position)} in one draw")
            read_database(database)
            drawn[position] = set()

        # Markers of broken rules, each to the drawn window whose clip holds it
        for rule, *box in read_markers(folder, report["failed_rules"]):
            position = holder(grid, drawn, box)
            if position is None:
                raise Failure(f"{folder}: a marker of {rule} at {box} lies in no window of the draw")
            drawn[position].add(rule)
            found.append((grid.name(*position), seed, rule, box))

        for position, rules in drawn.items():
            checked.setdefault(position, []).append((seed, sorted(rules)))
        summary.append({"seed": seed, "folder": folder, **report})
        print(f"drc coverage: {level} draw {seed}: {report['ran']} windows, DRC {report['status']}")
    return grid, checked, summary, found


def write_table(path, level, grid, checked, plan):
    rows = []
    with open(path, "w", newline="") as table:
        table.write(f"# Written by flow/drc_coverage.py (make drc-coverage DRC_LEVEL={level}) from sign-off's DRC draws.\n")
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["window", "x0_um", "y0_um", "x1_um", "y1_um", "kind", "seeds", "result"])
        for row in range(grid.rows):
            for column in range(grid.columns):
                box = grid.box(column, row)
                kind = window_kind(box, plan, grid)
                draws = checked.get((column, row), [])
                broken = sorted({rule for _, rules in draws for rule in rules})
                result = "unchecked" if not draws else ("fail " + " ".join(broken) if broken else "pass")
                writer.writerow([grid.name(column, row), *(f"{value:.3f}" for value in box), kind,
                                 " ".join(seed for seed, _ in draws), result])
                rows.append((grid.name(column, row), box, kind, bool(draws), bool(broken)))
    return rows


def write_summary(path, level, grid, rows, summary, checked, found):
    first = {}
    for draws in checked.values():
        first[draws[0][0]] = first.get(draws[0][0], 0) + 1
    lines = [f"# Written by flow/drc_coverage.py (make drc-coverage DRC_LEVEL={level}) from sign-off's DRC draws.",
             "",
             f"{level}: {grid.columns * grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um "
             f"({grid.columns} across, {grid.rows} up), DEF sha256 {summary[0]['def'][:16]}",
             "",
             f"{'draw':<8} {'windows':>7} {'new':>4}  {'DRC':<4} {'violations':>10} {'seconds':>8}  folder"]
    for draw in summary:
        lines.append(f"{draw['seed']:<8} {draw['ran']:>7} {first.get(draw['seed'], 0):>4}  {draw['status']:<4} "
                     f"{draw['violations']:>10} {draw['seconds']:>8}  {draw['folder']}")

    lines += ["", f"{'kind':<8} {'windows':>7} {'checked':>7} {'never':>5}"]
    for kind in KINDS:
        total = sum(1 for row in rows if row[2] == kind)
        if total:
            done = sum(1 for row in rows if row[2] == kind and row[3])
            lines.append(f"{kind:<8} {total:>7} {done:>7} {total - done:>5}")
    targets = [row for row in rows if row[2] != "tile"] or rows
    scope = "of the spine, channels and edge" if len(targets) < len(rows) else "of the die"
    done = sum(1 for row in targets if row[3])
    lines += ["", f"Windows {scope} checked: {done} of {len(targets)}"]

    never = [row for row in targets if not row[3]]
    if never:
        lines += ["", f"Never checked ({scope}):"]
        lines += [f"  {name} {kind:<8} " + " ".join(f"{value:.3f}" for value in box) for name, box, kind, _, _ in never]

    failed = [row for row in rows if row[4]]
    lines += ["", f"Windows with a broken rule: {len(failed)}"]
    lines += [f"  {name}" for name, _, _, _, _ in failed]
    if found:
        lines += ["", f"Markers of broken rules: {len(found)}"]
        lines += [f"  {name} {seed:<8} {rule} " + " ".join(f"{value:.3f}" for value in box)
                  for name, seed, rule, box in found[:LISTED]]
        if len(found) > LISTED:
            lines.append(f"  and {len(found) - LISTED} more, in the draws' drc/violations.txt")
    path.write_text("\n".join(lines) + "\n")
    return done, len(targets), len(failed)


def main():
    parser = argparse.ArgumentParser(description="List the windows that sign-off's DRC draws checked on one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--draw", nargs=2, action="append", metavar=("SEED", "FOLDER"), required=True,
                        help="a drc run of sign-off and the seed it drew with ('default' for none)")
    parser.add_argument("--floorplan", help="the level's floorplan.json, for a level built of tiles")
    parser.add_argument("--out", required=True, help="folder for LEVEL.csv and LEVEL.txt")
    arguments = parser.parse_args()
    try:
        seeds = [seed for seed, _ in arguments.draw]
        if len(set(seeds)) != len(seeds):
            raise Failure("a seed is given twice")
        plan = json.loads(pathlib.Path(arguments.floorplan).read_text()) if arguments.floorplan else None
        draws = [(seed, pathlib.Path(folder)) for seed, folder in arguments.draw]
        grid, checked, summary, found = collect(arguments.level, draws, plan)
        out = pathlib.Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        rows = write_table(out / f"{arguments.level}.csv", arguments.level, grid, checked, plan)
        done, targets, failed = write_summary(out / f"{arguments.level}.txt", arguments.level, grid, rows,
                                              summary, checked, found)
    except Exception as error:
        print(f"drc coverage: could not run: {type(error).__name__}: {error}")
        print("drc coverage: FAIL")
        sys.exit(1)
    print(f"drc coverage: {arguments.level}: {done} of {targets} windows checked, in {out}")
    if failed:
        print(f"drc coverage: FAIL ({failed} windows with a broken rule)")
        sys.exit(1)
    print("drc coverage: PASS")


if __name__ == "__main__":
    main()
