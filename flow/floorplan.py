#!/usr/bin/env python3

import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

BANK = "fakeregfile_64x64"
CODEBOOK = "fakeram7_256x32"
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
             "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}

# Tile pins from north to south. The clocks sit in the middle of the edge,
# between the inputs that feed the lanes and codebook and the outputs. The
# indices of the north lanes lead, and those of the south lanes come last.
TILE_PIN_ORDER = [
    "NORTH_INDEX", r"op_act\[", r"op_valid$", r"op_channel\[", r"op_mode$",
    r"op_bank$", r"op_last$", r"cb_valid$", r"cb_addr\[", r"cb_data\[",
    r"clk$", r"ring_clk$", r"rst_n$", r"ring_rst_n$",
    r"res_pull$", r"res_valid$", r"res_data\[", r"res_push$", r"drain_done$",
    r"ring_in_valid$", r"ring_in_data\[", r"tile_id\[", r"ring_out_valid$", r"ring_out_data\[",
    r"scan_en$", r"scan_in\[", r"scan_out\[", r"op_index\[",
]


def laid_over(base, top):
    merged = dict(base)
    for key, value in top.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = laid_over(merged[key], value)
        else:
            merged[key] = value
    return merged


def level_settings(settings, level):
    """The settings of one level: release 1.0's, with the level's own tables laid over them."""
    return laid_over(settings, settings.get("level", {}).get(level, {}))


def level_kind(level):
    """The module that a level builds, mve_tile or mve_engine."""
    for kind in ("mve_tile", "mve_engine"):
        if level == kind or level.startswith(kind + "_"):
            return kind
    sys.exit(f"floorplan: {level} is no level of mve_tile or mve_engine")


def snap_down(value, step, offset=0.0):
    return round(math.floor((value - offset) / step + 1e-9) * step + offset, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_netlist(path, top):
    """Port bits with their direction, and the masters of the top module's instances."""
    text = pathlib.Path(path).read_text()
    match = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan: no module {top} in {path}")
    body = match.group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                high, low = int(msb), int(lsb)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((f"{name}[{bit}]", direction))
            else:
                ports.append((name, direction))
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[\w$.\[\]]+)\s*\(", body, re.M)
    masters = [name for name in masters if name not in ("module", "input", "output", "wire", "assign")]
    return ports, masters


def cell_areas(masters, sizes):
    logic = macros = scan_growth = 0.0
    counts = {"cells": 0, "macros": 0, "flops": 0}
    for master in masters:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master in (BANK, CODEBOOK) or height > 1.0:
            macros += width * height
            counts["macros"] += 1
            continue
        logic += width * height
        counts["cells"] += 1
        stem, _, vt = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            counts["flops"] += 1
            twin = sizes.get(f"{SCAN_TWIN[stem]}_ASAP7_75t_{vt}")
            if twin:
                scan_growth += (twin[0] - width) * height
    return logic, macros, scan_growth, counts


def lane_rows(lanes):
    """Lanes along the north edge and along the south edge."""
    north = (lanes + 1) // 2
    return list(range(north)), list(range(north, lanes))


def tile_outline(settings, need_area, lanes, codebooks, sizes):
    step = settings["grid"]["outline_step"]
    tile = settings["tile"]
    keepout = tile["macro_keepout"]
    min_row = tile["min_row_beside_macro"]
    bank_width, bank_height = sizes[BANK]
    codebook_width, codebook_height = sizes[CODEBOOK]
    lane_columns = len(lane_rows(lanes)[0])
    west = tile["codebook_west_gap"] + codebook_width + tile["codebook_east_gap"]
    best = None
    for width_steps in range(8, 40):
        for height_steps in range(6, 30):
            width, height = width_steps * step, height_steps * step
            if width * height < need_area:
                continue
            if height - 2 * bank_height < min_row + 2 * keepout:
                continue
            if (height - codebooks * codebook_height) / 2 < min_row + keepout:
                continue
            if (width - west) / lane_columns - 2 * bank_width < tile["min_datapath_width"]:
                continue
            ratio = width / height
            if abs(ratio - tile["aspect_ratio"]) > 0.12:
                continue
            score = (round(width * height, 3), abs(ratio - tile["aspect_ratio"]))
            if best is None or score < best[0]:
                best = (score, width, height)
    if best is None:
        sys.exit("floorplan: no tile outline fits the settings")
    return round(best[1], 4), round(best[2], 4)


def tile_floorplan(settings, ports, masters, sizes):
    grid = settings["grid"]
    tile = settings["tile"]
    logic, macros, scan_growth, counts = cell_areas(masters, sizes)
    banks = masters.count(BANK)
    codebooks = masters.count(CODEBOOK)
    if banks == 0 or banks % 2 or codebooks == 0:
        sys.exit(f"floorplan: {banks} banks and {codebooks} codebook macros")
    lanes = banks // 2
    need = (logic + scan_growth + macros) / tile["utilization"]
    width, height = tile_outline(settings, need, lanes, codebooks, sizes)

    # MACRO SLOTS
    # The codebook macros stand in a column of their own west of the lanes,
    # facing east. Each lane's banks face each other across its datapath, in
    # columns of equal width, the north lanes touching the north edge and the
    # south lanes the south edge.
    bank_width, bank_height = sizes[BANK]
    codebook_width, codebook_height = sizes[CODEBOOK]
    m4_pitch, m4_offset = grid["m4_pitch"], grid["m4_offset"]
    codebook_x = tile["codebook_west_gap"]
    stack_y = snap_down((height - codebooks * codebook_height) / 2, m4_pitch)
    slots = {}
    for index in range(codebooks):
        slots[f"codebook{index}"] = [codebook_x, round(stack_y + index * codebook_height, 4), "MY"]
    west_bank_x = round(codebook_x + codebook_width + tile["codebook_east_gap"], 4)
    north, south = lane_rows(lanes)
    column_width = (width - west_bank_x) / len(north)
    north_y = snap_down(height - bank_height, m4_pitch)
    for row, y in ((north, north_y), (south, 0.0)):
        for column, lane in enumerate(row):
            left = round(west_bank_x + column * column_width, 4)
            right = round(west_bank_x + (column + 1) * column_width, 4)
            slots[f"lane{lane}_bank0"] = [left, y, "MY"]
            slots[f"lane{lane}_bank1"] = [round(right - bank_width, 4), y, "R0"]

    names = [name for name, _ in ports]
    north_index = "|".join(str(bit) for bit in range(4 * len(north)))
    ordered = []
    for pattern in TILE_PIN_ORDER:
        pattern = pattern.replace("NORTH_INDEX", rf"op_index\[({north_index})\]")
        for name in names:
            if name not in ordered and re.match(pattern, name):
                ordered.append(name)
    missing = [name for name in names if name not in ordered]
    if missing:
        sys.exit(f"floorplan: no place in the pin order for {' '.join(missing[:8])}")
    pin_step = tile["pin_step"]
    span = (len(ordered) - 1) * pin_step
    top_y = snap_down(height / 2 + span / 2, m4_pitch, m4_offset)
    pins = [[name, round(top_y - index * pin_step, 4)] for index, name in enumerate(ordered)]
    if pins[-1][1] < 1.0:
        sys.exit("floorplan: the tile pins do not fit on the west edge")

    strap_step = tile["strap_step"]
    strap_count = round(width / strap_step)
    first_strap = round(strap_step / 2, 4)

    m6_pitch, m6_offset = grid["m6_pitch"], grid["m6_offset"]
    reserved = [round(m6_offset + m6_pitch * track, 4)
                for track in range(int((height - m6_offset) / m6_pitch) + 1)
                if track % 3 == grid["reserved_m6_phase"] and m6_offset + m6_pitch * track < height]

    return {
        "level": "mve_tile", "width": width, "height": height,
        "logic_area": round(logic, 2), "scan_growth": round(scan_growth, 2),
        "macro_area": round(macros, 2), "need_area": round(need, 2),
        "utilization_at_synthesis": round((logic + scan_growth + macros) / (width * height), 4),
        "counts": counts, "lanes": lanes, "north_lanes": north, "south_lanes": south,
        "slots": slots, "boundary_depth": tile["boundary_depth"],
        "pin_layer": tile["pin_layer"],
        "pin_depth": tile["pin_depth"], "pins": pins,
        "straps": {"layer": "M5", "width": tile["strap_width"], "first_center": first_strap,
                   "step": strap_step, "count": strap_count},
        "reserved_m6": reserved,
        "routing": [tile["min_routing_layer"], tile["max_routing_layer"]],
    }


def engine_floorplan(settings, tile):
    engine = settings["engine"]
    spine = engine["spine_width"]
    channel = engine["channel"]
    rows = engine["rows"]
    width = round(2 * tile["width"] + spine, 4)
    height = round(rows * tile["height"] + (rows - 1) * channel, 4)
    tiles = {}
    for row in range(rows):
        y = round(row * (tile["height"] + channel), 4)
        tiles[f"u_tile_w{row}"] = [0.0, y, "MY"]
        tiles[f"u_tile_e{row}"] = [round(tile["width"] + spine, 4), y, "R0"]
    columns = settings["engine"]["power_columns"]
    count = round(tile["width"] / columns["step"])
    power_columns = [round(columns["first"] + index * columns["step"], 4) for index in range(count)]
    tile_straps = [round(tile["straps"]["first_center"] + index * tile["straps"]["step"], 4)
                   for index in range(tile["straps"]["count"])]
    if power_columns != tile_straps:
        sys.exit("floorplan: the power columns of the settings miss the tile's M5 straps")
    spine_x = [tile["width"], round(tile["width"] + spine, 4)]
    grid = settings["grid"]
    reserved_phase = grid["m6_offset"] + grid["m6_pitch"] * grid["reserved_m6_phase"]
    if any(round(y / (3 * grid["m6_pitch"]), 6) % 1 for _, y, _ in tiles.values()):
        sys.exit("floorplan: a tile row is off the reserved M6 track grid")
    # M8 straps sit on reserved tracks, and both nets stay clear of the tile
    # edges, which lie on the pitch. A strap across a tile edge would put its
    # stack off the reserved tracks. The pitch holds an odd number of
    # reserved tracks, so VDD sits a quarter pitch up and VSS one pair
    # spacing above it.
    reserved_pitch = 3 * grid["m6_pitch"]
    pitch, pair, half_width = engine["m8_pitch"], engine["m8_pair"], engine["m8_width"] / 2
    m8_center = reserved_phase + round((pitch / 4 - reserved_phase) / reserved_pitch) * reserved_pitch
    if any(round(value / pitch, 6) % 1 for value in (tile["height"], channel)):
        sys.exit("floorplan: tile rows and channels are off the M8 pitch")
    if round(pair / reserved_pitch, 6) % 1:
        sys.exit("floorplan: the M8 VSS straps are off the reserved M6 tracks")
    if m8_center - half_width < 0 or m8_center + pair + half_width > pitch:
        sys.exit("floorplan: an M8 strap crosses a tile edge")
    # Wide M9 needs 1 um of spacing, and the grid builder drops a strap that
    # stands exactly that far from its neighbour.
    if engine["m9_step"] - engine["m9_width"] < 1.05:
        sys.exit("floorplan: the M9 straps are 1 um apart or closer")
    if engine["m9_offset"] - engine["m9_width"] / 2 < 0:
        sys.exit("floorplan: the first M9 strap starts outside the die")
    bands = {}
    for stage in ("trunk", "row"):
        for row, (low, high) in enumerate(engine["stations"][stage]):
            if not 0 <= low < high <= height:
                sys.exit(f"floorplan: the {stage} band of station {row} lies outside the engine")
            bands[f"u_station_r{row}.{stage}"] = [low, high]
    return {
        "level": "mve_engine", "width": width, "height": height,
        "tile_size": [tile["width"], tile["height"]], "tiles": tiles,
        "spine": spine_x, "spine_logic_height": engine["spine_logic_height"],
        "channels": [[round(row * (tile["height"] + channel) + tile["height"], 4),
                      round((row + 1) * (tile["height"] + channel), 4)] for row in range(rows - 1)],
        "pin_layers": engine["pin_layers"], "power_columns": power_columns,
        "noc_gap": engine["noc_gap"], "m8_width": engine["m8_width"], "m8_pitch": engine["m8_pitch"],
        "m8_pair": engine["m8_pair"],
        "m8_center": round(m8_center, 4), "m9_width": engine["m9_width"], "m9_step": engine["m9_step"],
        "m9_offset": engine["m9_offset"],
        "routing": [engine["min_routing_layer"], engine["max_routing_layer"]],
        "station_bands": bands,
    }


def tcl_value(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="Derive a level's outline, macro slots, pins and straps.")
    parser.add_argument("level", help="mve_tile or mve_engine, or a derivative level such as mve_tile_l4")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--tile-floorplan")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    settings = level_settings(tomllib.loads(pathlib.Path(options.settings).read_text()), options.level)
    if level_kind(options.level) == "mve_tile":
        ports, masters = read_netlist(options.netlist, "mve_tile")
        plan = tile_floorplan(settings, ports, masters, read_lef_sizes(options.lef))
    else:
        tile = json.loads(pathlib.Path(options.tile_floorplan).read_text())
        plan = engine_floorplan(settings, tile)

    plan["name"] = options.level
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    area = f"0 0 {plan['width']} {plan['height']}"
    (out / "floorplan.mk").write_text(f"export DIE_AREA = {area}\nexport CORE_AREA = {area}\n")
    with (out / "floorplan.tcl").open("w") as stream:
        for key, value in plan.items():
            stream.write(f"set ::floorplan_{key} {tcl_value(value)}\n")
    print(f"floorplan: {options.level} {plan['width']} x {plan['height']} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
