#!/usr/bin/env python3

import argparse
import hashlib
import json
import pathlib
import re
import sys

STANDARD_CELL = re.compile(r"^(\s+- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_)(R|L)( )", re.M)


def section_span(text, name):
    match = re.search(r"^%s \d+ ;.*?^END %s" % (name, name), text, re.S | re.M)
    return match.start(), match.end()


def slvt(text, _):
    """Every third logic cell becomes its SLVT twin."""
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        return match.group(1) + ("SL" if count % 3 == 0 else match.group(2)) + match.group(3)

    return STANDARD_CELL.sub(rename, text)


def channel_row(text, plan):
    """The tiles of row 1 move 2.16 um north, which widens the first channel past 10 um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    row_y = round(plan["tiles"]["u_tile_w1"][1] * units)
    shift = round(2.16 * units)
    pattern = re.compile(r"^(\s+- (u_tile_[ew]1) mve_tile .*?\( -?\d+ )(%d)( \))" % row_y, re.M)
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{row_y + shift}{match.group(4)}", text)
    if count != 2:
        sys.exit(f"faults: moved {count} tiles of row 1, not 2")
    return moved


def channel_cell(text, plan):
    """A logic cell of the spine moves into the first channel, west of the spine."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    bottom, _ = plan["channels"][0]
    x, y = round(20.0 * units), round((bottom + 2.16 + 0.27) * units)
    pattern = re.compile(r"^(\s+- \S+ (?:AND|OR|OA|AO|NAND|NOR)\w*_ASAP7_75t_\w+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{x} {y}{match.group(4)}", text, count=1)
    if count != 1:
        sys.exit("faults: no logic cell to move")
    return moved


def wire_m7(text, plan):
    """The first net gains a 5 um M7 wire over u_tile_e1, between two power columns."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tile_x, tile_y, _ = plan["tiles"]["u_tile_e1"]
    x = round((tile_x + 40.016) * units)
    y = round((tile_y + 40.0) * units)
    wire = f"M7 ( {x} {y} ) ( {x} {y + 5 * units} )"
    start, end = section_span(text, "NETS")
    body = text[start:end]
    statement = re.search(r"^\s+- \S+ .*? ;", body, re.S | re.M)
    old = statement.group(0)
    new = old[:-2] + (f"\n      NEW {wire} ;" if "+ ROUTED" in old else f"\n      + ROUTED {wire} ;")
    return text[:start] + body.replace(old, new, 1) + text[end:]


def via_m6(text, plan):
    """The first supply via stack over u_tile_e0 moves one M6 track north."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tile_x, tile_y, _ = plan["tiles"]["u_tile_e0"]
    width, height = plan["tile_size"]
    pitch = round(0.064 * units)
    pattern = re.compile(r"(NEW M[67] 0 \+ SHAPE STRIPE \( )(\d+) (\d+)( \) VIA[67][78])")

    def inside(match):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        return tile_x < x < tile_x + width and tile_y < y < tile_y + height

    first = next((match for match in pattern.finditer(text) if inside(match)), None)
    if first is None:
        sys.exit("faults: no supply via over u_tile_e0")
    point = (first.group(2), first.group(3))
    moved = pattern.sub(lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + pitch}{match.group(4)}"
                        if (match.group(2), match.group(3)) == point else match.group(0), text)
    return moved


def tile_track(text, _):
    """The first horizontal M6 wire of a tile net moves onto the reserved track below it."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pitch, offset = round(0.064 * units), round(0.016 * units)
    start, end = section_span(text, "NETS")
    body = text[start:end]
    for match in re.finditer(r"(M6 \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \))", body):
        track = (int(match.group(2)) - offset) // pitch
        if track % 3:
            moved = f"{match.group(1)}{int(match.group(2)) - (track % 3) * pitch}{match.group(3)}"
            return text[:start] + body[:match.start()] + moved + body[match.end():] + text[end:]
    sys.exit("faults: no M6 wire in the tile's nets")


def utilization(text, _):
    """The die grows by a quarter to the east, so the start falls well under 54%."""
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x1, y1, x2, y2 = map(int, match.groups())
    return text.replace(match.group(0), f"DIEAREA ( {x1} {y1} ) ( {x1 + (x2 - x1) * 5 // 4} {y2} )", 1)


def ir_reports(options):
    """Reports of both levels: one with no figure, then two whose figures add up past 3%."""
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    tile, engine = options.levels
    for case, figures in (("no_figure", {tile: None, engine: 2.4}),
                          ("over", {tile: 0.7, engine: 2.4})):
        for level, layout in ((tile, options.tile_def), (engine, options.engine_def)):
            digest = hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest()
            report = {"name": level, "figures": {} if figures[level] is None else {"ir_drop_pct": figures[level]},
                      "inputs": {layout: digest}}
            (out / f"{case}_{level}.json").write_text(json.dumps(report, indent=1) + "\n")


FAULTS = {"slvt": slvt, "channel-row": channel_row, "channel-cell": channel_cell, "wire-m7": wire_m7,
          "via-m6": via_m6, "tile-track": tile_track, "utilization": utilization}


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of the physical checks' inputs.")
    parser.add_argument("fault", choices=sorted(FAULTS) + ["ir"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--floorplan")
    parser.add_argument("--tile-def")
    parser.add_argument("--engine-def")
    parser.add_argument("--levels", nargs=2, default=["mve_tile", "mve_engine"], metavar=("TILE", "ENGINE"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.fault == "ir":
        ir_reports(options)
        return 0
    text = pathlib.Path(options.def_file).read_text()
    plan = json.loads(pathlib.Path(options.floorplan).read_text()) if options.floorplan else None
    faulty = FAULTS[options.fault](text, plan)
    if faulty == text:
        sys.exit(f"faults: {options.fault} changed nothing")
    pathlib.Path(options.out).write_text(faulty)
    return 0


if __name__ == "__main__":
    sys.exit(main())
