#!/usr/bin/env python3

import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

EPSILON = 0.002
SLVT_MAX = 0.25
CHANNEL_MAX_UM = 10.0
IR_TOTAL_MAX_PCT = 3.0
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CHANNEL_CELL = re.compile(r"(BUF|HB)")


class Failure(Exception):
    pass


class Checker:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


# LEF READERS

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_technology(path):
    """Routing layers with their default widths, and the shapes of each fixed via."""
    text = pathlib.Path(path).read_text()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        if re.search(r"^\s*TYPE ROUTING", body, re.M):
            widths[name] = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects):
                shapes.append((layer, *map(float, rect)))
        vias[name] = shapes
    return widths, vias


# DEF READER

def sections(text):
    found = {}
    for name, body in re.findall(r"^(COMPONENTS|PINS|VIAS|NONDEFAULTRULES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1",
                                 text, re.S | re.M):
        found[name] = body
    return found


def statements(body):
    return [statement.split() for statement in body.split(" ;") if statement.strip().startswith("-")]


def read_def(path, technology=None, layers=()):
    """Die, components and, for the layers asked for, every wire and via shape."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"name": re.search(r"^DESIGN (\S+) ;", text, re.M).group(1), "units": units, "die": die,
              "components": {}, "shapes": []}
    parts = sections(text)

    for tokens in statements(parts.get("COMPONENTS", "")):
        name, master = tokens[1].replace("\\", ""), tokens[2]
        component = {"master": master, "x": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index + 1] == "(":
                component.update(x=int(tokens[index + 2]) / units, y=int(tokens[index + 3]) / units,
                                 orientation=tokens[index + 5], status=token)
        design["components"][name] = component

    if not layers:
        return design
    widths, lef_vias = technology
    vias = dict(lef_vias)
    for tokens in statements(parts.get("VIAS", "")):
        vias[tokens[1]] = generated_via(tokens, units)
    rules = {}
    for tokens in statements(parts.get("NONDEFAULTRULES", "")):
        rules[tokens[1]] = {tokens[index + 2]: int(tokens[index + 4]) / units
                            for index, token in enumerate(tokens) if token == "+" and tokens[index + 1] == "LAYER"}
    context = {"units": units, "widths": widths, "vias": vias, "layers": set(layers)}
    for kind in ("NETS", "SPECIALNETS"):
        for tokens in statements(parts.get(kind, "")):
            net = tokens[1].replace("\\", "")
            rule = rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1], {}) if "NONDEFAULTRULE" in tokens else {}
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+" \
                        and index + 1 < len(tokens) and tokens[index + 1] in widths:
                    for shape in read_wiring(tokens, index + 1, kind == "SPECIALNETS", rule, context):
                        design["shapes"].append((net, kind == "SPECIALNETS", *shape))
                elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+" and tokens[index + 1] in layers:
                    end = tokens.index("+", index) if "+" in tokens[index:] else len(tokens)
                    values = [int(value) / units for value in tokens[index + 2:end] if value.lstrip("-").isdigit()]
                    xs, ys = values[0::2], values[1::2]
                    design["shapes"].append((net, kind == "SPECIALNETS", tokens[index + 1],
                                             min(xs), min(ys), max(xs), max(ys), token.lower()))
    return design


def generated_via(tokens, units):
    """Shapes of a via that the DEF defines, by rectangles or by a via rule."""
    shapes = []
    for index, token in enumerate(tokens):
        if token == "RECT" and tokens[index - 1] == "+":
            layer = tokens[index + 1]
            x1, y1, x2, y2 = (int(tokens[index + offset]) / units for offset in (3, 4, 7, 8))
            shapes.append((layer, x1, y1, x2, y2))
    if "VIARULE" in tokens:
        value = lambda key, count: [int(item) / units for item in
                                    tokens[tokens.index(key) + 1:tokens.index(key) + 1 + count]]
        cut_x, cut_y = value("CUTSIZE", 2)
        space_x, space_y = value("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
        rows, columns = (int(item) for item in tokens[tokens.index("ROWCOL") + 1:tokens.index("ROWCOL") + 3]) \
            if "ROWCOL" in tokens else (1, 1)
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, _, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
        shapes.append((bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y))
        shapes.append((top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))
    return shapes


def read_wiring(tokens, start, special, rule, context):
    """Rectangles (layer, x1, y1, x2, y2, kind) of one net's routing, from its first layer name.

    Regular wires extend half their width past each end, special wires end
    flush, and a via moves the path onto the via's other routing layer.
    """
    units, widths, vias, wanted = context["units"], context["widths"], context["vias"], context["layers"]
    shapes = []
    index = start
    while index < len(tokens):
        layer = tokens[index]
        index += 1
        width = widths[layer]
        if special and tokens[index].isdigit():
            width = int(tokens[index]) / units
            index += 1
        elif not special and tokens[index] == "TAPER":
            index += 1
        elif not special:
            width = rule.get(layer, width)
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        if tokens[index] == "TAPERRULE":
            index += 2
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                extension = int(values[2]) / units if len(values) > 2 else (0.0 if special else width / 2)
                if last is not None and layer in wanted:
                    shapes.append(segment(layer, last, (x, y), width, last[2], extension))
                last = (x, y, extension)
                index = end + 1
            elif token == "RECT":
                x1, y1, x2, y2 = (int(value) / units for value in tokens[index + 2:index + 6])
                if layer in wanted:
                    shapes.append((layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, "patch"))
                index += 7
            elif token == "VIRTUAL":
                last = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units, 0.0)
                index += 5
            elif token == "MASK":
                index += 2
            elif token in ("NEW", "+") or token == ";":
                break
            else:
                if token not in vias:
                    raise Failure(f"via {token} is defined in neither the DEF nor the technology LEF")
                index += 1
                places = [(last[0], last[1])]
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]) / units, int(tokens[index + 6]) / units
                    places = [(last[0] + column * step_x, last[1] + row * step_y)
                              for column in range(count_x) for row in range(count_y)]
                    index += 7
                for via_layer, x1, y1, x2, y2 in vias[token]:
                    if via_layer in wanted:
                        shapes += [(via_layer, x + x1, y + y1, x + x2, y + y2, token) for x, y in places]
                other = [via_layer for via_layer, *_ in vias[token] if via_layer in widths and via_layer != layer]
                if other:
                    layer = other[0]
                    width = widths[layer] if special else rule.get(layer, widths[layer])
        if index >= len(tokens) or tokens[index] != "NEW":
            break
        index += 1
    return shapes


def segment(layer, first, second, width, first_extension, second_extension):
    (x1, y1), (x2, y2) = first[:2], second[:2]
    half = width / 2
    if y1 == y2:
        (left, left_ext), (right, right_ext) = sorted([(x1, first_extension), (x2, second_extension)])
        return (layer, left - left_ext, y1 - half, right + right_ext, y1 + half, "wire")
    (low, low_ext), (high, high_ext) = sorted([(y1, first_extension), (y2, second_extension)])
    return (layer, min(x1, x2) - half, low - low_ext, max(x1, x2) + half, high + high_ext, "wire")


# GEOMETRY

def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def tile_boxes(design, sizes, tile):
    boxes = {name: box_of(component, sizes) for name, component in design["components"].items()
             if component["master"] == tile and component["x"] is not None}
    if not boxes:
        raise Failure(f"no placed {tile} in {design['name']}")
    return boxes


def standard_cells(design):
    return {name: component for name, component in design["components"].items()
            if STANDARD_CELL.search(component["master"]) and not PHYSICAL_ONLY.match(component["master"])}


# CHECKS

def check_slvt(checker, paths):
    for path in paths:
        design = read_def(path)
        cells = standard_cells(design)
        if not cells:
            raise Failure(f"no standard cells in {path}")
        counts = {"R": 0, "L": 0, "SL": 0}
        for component in cells.values():
            counts[STANDARD_CELL.search(component["master"]).group(1)] += 1
        share = counts["SL"] / len(cells)
        checker.check(f"{design['name']} SLVT at most {100 * SLVT_MAX:.0f}% of cells", share <= SLVT_MAX,
                      f"{counts['SL']} of {len(cells)} ({100 * share:.2f}%), LVT {counts['L']}, RVT {counts['R']}")


def check_channels(checker, path, sizes, tile):
    design = read_def(path)
    boxes = tile_boxes(design, sizes, tile)
    rows = {}
    for box in boxes.values():
        rows.setdefault(round(box[1], 3), []).append(box)
    bottoms = sorted(rows)
    if len(bottoms) < 2:
        raise Failure(f"{len(boxes)} tiles in {len(bottoms)} row, so no channel")
    channels = []
    for lower, upper in zip(bottoms, bottoms[1:]):
        top = max(box[3] for box in rows[lower])
        spans = sorted({(box[0], box[2]) for box in rows[lower] + rows[upper]})
        channels.append((top, upper, spans))
    widths = [upper - top for top, upper, _ in channels]
    checker.check(f"channels between tile rows at most {CHANNEL_MAX_UM:.0f} um",
                  all(width <= CHANNEL_MAX_UM + EPSILON for width in widths),
                  " ".join(f"{width:.2f}" for width in widths))

    # A cell counts as in a channel where it lies between two rows and beside
    # a tile of either row, so the spine's share of the band is left out.
    intruders, buffers = [], 0
    for name, component in design["components"].items():
        if component["x"] is None or component["master"] == tile or component["master"] not in sizes:
            if component["x"] is not None and component["master"] not in sizes:
                raise Failure(f"no LEF size for {component['master']}")
            continue
        box = box_of(component, sizes)
        for top, upper, spans in channels:
            if any(overlap(box, (x1, top, x2, upper)) for x1, x2 in spans):
                if CHANNEL_CELL.match(component["master"]):
                    buffers += 1
                elif not PHYSICAL_ONLY.match(component["master"]):
                    intruders.append(f"{name} ({component['master']})")
                break
    checker.check("channels hold nothing but buffers", not intruders,
                  f"{len(intruders)} other cells, such as {', '.join(intruders[:3])}" if intruders
                  else f"{buffers} buffers")


def check_layers(checker, path, sizes, tile, technology, plan, grid):
    design = read_def(path, technology, layers=("M6", "M7"))
    boxes = tile_boxes(design, sizes, tile)
    gap = plan["noc_gap"]
    pitch, offset, phase = grid["m6_pitch"], grid["m6_offset"], grid["reserved_m6_phase"]
    half_track = technology[0]["M6"] / 2
    signal_m7, supply_m7, off_track = [], [], []
    counted = {"M6": 0, "M7": 0}
    for net, special, layer, x1, y1, x2, y2, kind in design["shapes"]:
        shape = (x1, y1, x2, y2)
        for name, box in boxes.items():
            if not overlap(shape, box):
                continue
            where = f"{net} {kind} at {(x1 + x2) / 2:.3f} {(y1 + y2) / 2:.3f} over {name}"
            if layer == "M7" and not special:
                signal_m7.append(where)
                continue
            counted[layer] += 1
            if layer == "M7":
                mirrored = design["components"][name]["orientation"] in ("FN", "S")
                columns = [box[2] - column if mirrored else box[0] + column for column in plan["power_columns"]]
                if not any(column - gap - EPSILON <= x1 and x2 <= column + gap + EPSILON for column in columns):
                    supply_m7.append(where)
            else:
                track = round(((y1 + y2) / 2 - box[1] - offset) / pitch)
                center = box[1] + offset + track * pitch
                if track % 3 != phase or y1 < center - half_track - EPSILON or y2 > center + half_track + EPSILON:
                    off_track.append(where)
    checker.check("no signal wire of the engine on M7 over a tile", not signal_m7,
                  f"{len(signal_m7)} shapes, such as {'; '.join(signal_m7[:3])}" if signal_m7 else "")
    checker.check("supply on M7 over a tile only in the power columns", not supply_m7,
                  f"{len(supply_m7)} shapes outside, such as {'; '.join(supply_m7[:3])}" if supply_m7
                  else f"{counted['M7']} shapes over the tiles")
    checker.check("M6 over a tile only on the reserved tracks", not off_track,
                  f"{len(off_track)} shapes off them, such as {'; '.join(off_track[:3])}" if off_track
                  else f"{counted['M6']} shapes over the tiles")


def check_tracks(checker, path, technology, grid):
    design = read_def(path, technology, layers=("M6",))
    x1, y1, x2, y2 = design["die"]
    pitch, offset, phase = grid["m6_pitch"], grid["m6_offset"], grid["reserved_m6_phase"]

    # A tile shape may reach the edge of a neighbouring track's wire, but no
    # nearer to a reserved track, so the top's wire there keeps its spacing.
    clearance = pitch - technology[0]["M6"] / 2
    crossed, count = [], 0
    for net, special, layer, left, bottom, right, top, kind in design["shapes"]:
        count += 1
        first = int((bottom - clearance - y1 - offset) // pitch)
        for track in range(max(first, 0), int((top + clearance - y1 - offset) // pitch) + 1):
            center = y1 + offset + track * pitch
            if track % 3 == phase and bottom < center + clearance - EPSILON and top > center - clearance + EPSILON:
                crossed.append(f"{net} {kind} at {(left + right) / 2:.3f} {(bottom + top) / 2:.3f}")
                break
    tracks = sum(1 for track in range(int((y2 - y1 - offset) / pitch) + 1) if track % 3 == phase)
    checker.check(f"{design['name']} leaves every third M6 track free", not crossed,
                  f"{len(crossed)} shapes on reserved tracks, such as {'; '.join(crossed[:3])}" if crossed
                  else f"{tracks} tracks, {count} M6 shapes between them")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_ir(checker, levels):
    total = limit_total = 0.0
    missing = []
    for level, report_path, limits_path in levels:
        level_limit = tomllib.loads(pathlib.Path(limits_path).read_text())["limits"]["ir_drop_pct"]
        limit_total += level_limit
        report_file = pathlib.Path(report_path)
        if not report_file.is_file():
            missing.append(f"{level} has no sign-off report at {report_path}")
            continue
        report = json.loads(report_file.read_text())
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            missing.append(f"{level}'s report has no ir_drop_pct")
            continue

        # The figure must come from the layout that is there now.
        layouts = [name for name in report.get("inputs", {}) if name.endswith((".def", ".odb"))]
        stale = [name for name in layouts
                 if not pathlib.Path(name).is_file() or digest(name) != report["inputs"][name]]
        if not layouts or stale:
            missing.append(f"{level}'s report ({figure:.3f}%) is not of the present layout "
                           f"({', '.join(stale) or 'none named'})")
            continue
        checker.note(f"{level} static IR drop", f"{figure:.3f}% against its own limit of {level_limit}%")
        total += float(figure)
    checker.check(f"level limits add up to at most {IR_TOTAL_MAX_PCT}%",
                  limit_total <= IR_TOTAL_MAX_PCT + 1e-9, f"{limit_total:.2f}%")
    if missing:
        checker.check(f"summed static IR drop within {IR_TOTAL_MAX_PCT}%", False, "; ".join(missing))
    else:
        checker.check(f"summed static IR drop within {IR_TOTAL_MAX_PCT}%", total <= IR_TOTAL_MAX_PCT,
                      f"{total:.3f}%")


def utilization(path, sizes):
    design = read_def(path)
    x1, y1, x2, y2 = design["die"]
    cells = macros = taps = 0.0
    for component in design["components"].values():
        if component["master"] not in sizes:
            raise Failure(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        if STANDARD_CELL.search(component["master"]):
            if component["master"].startswith("TAPCELL"):
                taps += width * height
            elif not PHYSICAL_ONLY.match(component["master"]):
                cells += width * height
        else:
            macros += width * height
    return cells, macros, taps, (x2 - x1) * (y2 - y1), x2 - x1


def check_utilization(checker, start_path, final_path, sizes, settings):
    target = settings["tile"]["utilization"]
    step = settings["grid"]["outline_step"]
    cells, macros, taps, area, width = utilization(start_path, sizes)
    start = (cells + macros) / area

    # The outline grows in whole steps, so the start may lie below the
    # target by as much as one step of width adds to the area.
    lowest = target * (1 - step / width)
    checker.check(f"tile utilization at the floorplan {100 * target:.0f}%",
                  lowest - 1e-4 <= start <= target + 1e-4,
                  f"{100 * start:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2 over {area:.0f} um2, "
                  f"at least {100 * lowest:.1f}% for the {step} um step)")
    cells, macros, taps, area, _ = utilization(final_path, sizes)
    checker.note("tile utilization at the end", f"{100 * (cells + macros) / area:.1f}% "
                 f"(cells {cells:.0f} um2, macros {macros:.0f} um2), {100 * (cells + macros + taps) / area:.1f}% "
                 f"with {taps:.0f} um2 of taps")


def main():
    parser = argparse.ArgumentParser(description="Check the physical targets that sign-off does not measure.")
    commands = parser.add_subparsers(dest="command", required=True)
    slvt = commands.add_parser("slvt", help="SLVT share of each level's cells")
    slvt.add_argument("defs", nargs="+")
    channels = commands.add_parser("channels", help="width and contents of the channels between tile rows")
    channels.add_argument("--def", dest="def_file", required=True)
    channels.add_argument("--lef", nargs="+", required=True)
    layers = commands.add_parser("layers", help="the engine's M6 and M7 over the tiles")
    layers.add_argument("--def", dest="def_file", required=True)
    layers.add_argument("--tech-lef", required=True)
    layers.add_argument("--lef", nargs="+", required=True)
    layers.add_argument("--floorplan", required=True)
    layers.add_argument("--settings", required=True)
    tracks = commands.add_parser("tracks", help="the tile's M6 shapes against the reserved tracks")
    tracks.add_argument("--def", dest="def_file", required=True)
    tracks.add_argument("--tech-lef", required=True)
    tracks.add_argument("--settings", required=True)
    ir = commands.add_parser("ir", help="static IR drop of both levels together")
    ir.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "LIMITS"))
    util = commands.add_parser("utilization", help="tile utilization at the floorplan and at the end")
    util.add_argument("--start", required=True)
    util.add_argument("--final", required=True)
    util.add_argument("--lef", nargs="+", required=True)
    util.add_argument("--settings", required=True)
    options = parser.parse_args()

    checker = Checker()
    try:
        if options.command == "slvt":
            check_slvt(checker, options.defs)
        elif options.command == "channels":
            check_channels(checker, options.def_file, read_lef_sizes(options.lef), "mve_tile")
        elif options.command == "layers":
            settings = tomllib.loads(pathlib.Path(options.settings).read_text())
            plan = json.loads(pathlib.Path(options.floorplan).read_text())
            check_layers(checker, options.def_file, read_lef_sizes(options.lef), "mve_tile",
                         read_technology(options.tech_lef), plan, settings["grid"])
        elif options.command == "tracks":
            settings = tomllib.loads(pathlib.Path(options.settings).read_text())
            check_tracks(checker, options.def_file, read_technology(options.tech_lef), settings["grid"])
        elif options.command == "ir":
            check_ir(checker, options.level)
        else:
            settings = tomllib.loads(pathlib.Path(options.settings).read_text())
            check_utilization(checker, options.start, options.final, read_lef_sizes(options.lef), settings)
    except (OSError, KeyError, ValueError, IndexError, AttributeError, tomllib.TOMLDecodeError, Failure) as error:
        print(f"FAIL the check could not run: {type(error).__name__}: {error}")
        return 1
    print(f"{options.command}: {checker.failed} checks failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
