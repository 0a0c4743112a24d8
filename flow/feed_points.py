#!/usr/bin/env python3

import argparse
import difflib
import json
import math
import pathlib
import sys
import tomllib

from floorplan import level_settings

BEGIN = "# GENERATED FEED POINTS"
END = "# END OF GENERATED FEED POINTS"
NOTE = "# Written by flow/feed_points.py (make feed-points) down to the end marker.\n"
NETS = ("VDD", "VSS")        # every grid of both levels starts with VDD
EPSILON = 1e-6


class Failure(Exception):
    pass


def rounded(value):
    return round(value, 4)


def on_pitch(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < EPSILON


# TILE
# The engine drops a single-cut stack from each of its M8 straps to every
# tile M5 strap of the same net that it crosses.

def engine_m8_straps(engine):
    straps = {}
    for index, net in enumerate(NETS):
        center = engine["m8_center"] + index * engine["m8_pair"]
        count = math.floor((engine["height"] - center) / engine["m8_pitch"] - EPSILON) + 1
        straps[net] = [center + step * engine["m8_pitch"] for step in range(count)]
    return straps


def tile_m5_straps(tile):
    straps = tile["straps"]
    centers = [straps["first_center"] + index * straps["step"] for index in range(straps["count"])]
    return {net: centers[index::2] for index, net in enumerate(NETS)}


def tile_points(tile, engine):
    width, height = tile["width"], tile["height"]
    if [width, height] != engine["tile_size"]:
        raise Failure(f"the engine plan is for a {engine['tile_size']} tile, not {width} by {height}")
    columns = {rounded(column) for column in engine["power_columns"]}
    m5 = tile_m5_straps(tile)
    m8 = engine_m8_straps(engine)

    # Points in each copy's own frame, which must agree for all copies.
    copies = {}
    for name, (x, y, orientation) in engine["tiles"].items():
        if orientation not in ("R0", "MY"):
            raise Failure(f"{name} is placed {orientation}, which is not handled")
        rows = {}
        for net in NETS:
            for strap_x in m5[net]:
                column = width - strap_x if orientation == "MY" else strap_x
                if rounded(column) not in columns:
                    raise Failure(f"no power column over the {net} strap of {name} at x = {rounded(strap_x)}")
            rows[net] = [[("M5", rounded(strap_x), rounded(center - y)) for strap_x in m5[net]]
                         for center in m8[net] if y < center < y + height]
        copies[name] = rows
    first = next(iter(copies))
    for name, rows in copies.items():
        if rows != copies[first]:
            raise Failure(f"{name} would be fed at other points than {first}")
    return copies[first]


# ENGINE
# Each bump is modelled as a square of points on the straps of its net that
# its pad covers. Along the straps the points take the straps' own spacing.

def engine_points(settings, engine):
    bumps = settings["engine"]["bumps"]
    width, height = engine["width"], engine["height"]
    net_pitch = 2 * engine["m9_step"]
    half_strap = engine["m9_width"] / 2
    half_pad = bumps["pad"] / 2
    reach = math.floor(half_pad / net_pitch + EPSILON)
    offsets = [step * net_pitch for step in range(-reach, reach + 1)]
    pitch_x, pitch_y = bumps["pitch"]
    first_x, first_y = bumps["first"]
    strap_start = {"VDD": engine["m9_offset"], "VSS": engine["m9_offset"] + engine["m9_step"]}
    bump_east = {"VDD": 0.0, "VSS": bumps["vss_east"]}
    if first_y - half_pad < 0 or first_x - half_pad < 0:
        raise Failure("the first bump's pad lies outside the engine")
    if not on_pitch(pitch_x, net_pitch):
        raise Failure(f"the bump pitch of {pitch_x} um is off the M9 straps of one net")

    groups = {}
    for net in NETS:
        groups[net] = []
        start_x = first_x + bump_east[net]
        if not on_pitch(start_x - strap_start[net], net_pitch):
            raise Failure(f"the {net} bumps at x = {rounded(start_x)} miss the M9 straps of their net")
        rows = math.floor((height - half_pad - first_y) / pitch_y + EPSILON) + 1
        columns = math.floor((width - half_pad - start_x) / pitch_x + EPSILON) + 1
        if rows < 1 or columns < 1:
            raise Failure(f"no {net} bump fits on the engine")
        for row in range(rows):
            for column in range(columns):
                bump_x, bump_y = start_x + column * pitch_x, first_y + row * pitch_y
                group = []
                for offset_x in offsets:
                    strap_x = bump_x + offset_x
                    if strap_x - half_strap < 0 or strap_x + half_strap > width:
                        raise Failure(f"the {net} strap at x = {rounded(strap_x)} lies outside the engine")
                    group += [("M9", rounded(strap_x), rounded(bump_y + offset_y)) for offset_y in offsets]
                groups[net].append(group)
    return groups


# CONFIGURATION TEXT

def number(value):
    return repr(float(value))


def block_text(groups):
    lines = [BEGIN + "\n", NOTE]
    for net in NETS:
        lines.append(f"sources.{net} = [\n")
        for group in groups[net]:
            points = ", ".join(f'["{layer}", {number(x)}, {number(y)}]' for layer, x, y in group)
            lines.append(f"  {points},\n")
        lines.append("]\n")
    lines.append(END + "\n")
    return "".join(lines)


def flat(groups):
    return {net: [list(point) for group in groups[net] for point in group] for net in NETS}


def replace_block(path, text, block):
    lines = text.splitlines(keepends=True)
    begins = [index for index, line in enumerate(lines) if line.rstrip() == BEGIN]
    ends = [index for index, line in enumerate(lines) if line.rstrip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise Failure(f"{path} needs exactly one pair of lines '{BEGIN}' and '{END}'")
    return "".join(lines[:begins[0]]) + block + "".join(lines[ends[0] + 1:])


def sources(text):
    return tomllib.loads(text).get("power", {}).get("sources", {})


def point_differences(committed, generated):
    lines = []
    try:
        listed = sources(committed)
    except tomllib.TOMLDecodeError as error:
        return [f"  the committed file does not parse: {error}"]
    for net in NETS:
        have = {tuple(point) for point in listed.get(net, [])}
        want = {tuple(point) for point in generated[net]}
        extra = sorted(have - want, key=lambda point: (point[2], point[1]))
        missing = sorted(want - have, key=lambda point: (point[2], point[1]))
        lines += [f"  {net} not generated: {list(point)}" for point in extra[:5]]
        lines += [f"  {net} not listed: {list(point)}" for point in missing[:5]]
        if len(extra) > 5 or len(missing) > 5:
            lines.append(f"  {net}: {len(extra)} points not generated and {len(missing)} not listed in all")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write or check the IR-drop feed points of both sign-off configurations.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tile-floorplan", required=True)
    parser.add_argument("--engine-floorplan", required=True)
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--engine-config", required=True)
    parser.add_argument("--check", metavar="DIR", help="write the lists into copies in DIR and compare")
    options = parser.parse_args()

    failed = False
    try:
        tile = json.loads(pathlib.Path(options.tile_floorplan).read_text())
        engine = json.loads(pathlib.Path(options.engine_floorplan).read_text())
        settings = level_settings(tomllib.loads(pathlib.Path(options.settings).read_text()), engine["name"])
        levels = [(pathlib.Path(options.tile_config), tile_points(tile, engine)),
                  (pathlib.Path(options.engine_config), engine_points(settings, engine))]
        for path, groups in levels:
            text = path.read_text()
            generated = flat(groups)
            new_text = replace_block(path, text, block_text(groups))
            if sources(new_text) != generated:
                raise Failure(f"the lists written into {path} do not read back as [power] sources")
            count = sum(len(points) for points in generated.values())
            if options.check is None:
                if new_text != text:
                    path.write_text(new_text)
                print(f"feed points: {path}: {count} points, {'rewritten' if new_text != text else 'unchanged'}")
                continue

            copy = pathlib.Path(options.check) / path.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(new_text)
            if copy.read_text() == text:
                print(f"feed points: {path}: {count} points, as generated")
                continue
            failed = True
            print(f"feed points: {path} differs from the generated lists in {copy}")
            differences = point_differences(text, generated)
            for line in differences or ["  the same points, written differently"]:
                print(line)
            diff = list(difflib.unified_diff(text.splitlines(), new_text.splitlines(),
                                             str(path), str(copy), n=0, lineterm=""))
            for line in diff[:12]:
                print(f"  {line[:200]}")
    except (OSError, KeyError, ValueError, TypeError, Failure) as error:
        print(f"feed points: could not run: {type(error).__name__}: {error}")
        print("feed points: FAIL")
        return 1
    if options.check is not None:
        print(f"feed points: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
