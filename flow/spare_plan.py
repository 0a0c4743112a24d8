#!/usr/bin/env python3
"""Write the spare cell plan of one level as Tcl for the layout hooks."""

import argparse
import fnmatch
import json
import pathlib
import re
import sys
import tomllib


def pattern_regex(pattern):
    return "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"


def tcl_word(value):
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", choices=["mve_tile", "mve_engine"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="the level's floorplan.json")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    all_settings = tomllib.loads(pathlib.Path(options.settings).read_text())
    settings = all_settings["spares"]
    level = settings[options.top]
    plan = json.loads(pathlib.Path(options.floorplan).read_text())

    lines = [
        f"set ::spare_tie {settings['tie']}",
        f"set ::spare_flop_data {settings['flop_data']}",
        f"set ::spare_macro_halo {all_settings['tile']['macro_keepout']}",
        "set ::spare_kit {" + " ".join(f"{{{master} {count}}}" for master, count in settings["kit"]) + "}",
    ]

    clusters = []
    for name, instances, clock, count, *band in level["clusters"]:
        if count < 1:
            sys.exit(f"spare plan: cluster {name} has no count")
        clusters.append("{" + " ".join([name, tcl_word(pattern_regex(instances)), clock, str(count), *band]) + "}")
    lines.append("set ::spare_clusters {\n  " + "\n  ".join(clusters) + "\n}")

    if "grid_step" in level:
        lines.append(f"set ::spare_grid {{{level['grid_step']} {level['grid_clock']} {level['grid_min_cells']} {level['grid_clear']}}}")
    else:
        lines.append("set ::spare_grid {}")

    # The revision cells sit in the row nearest the middle of the ring input
    # pins, inset from the boundary registers.
    if "revision_pins" in level:
        heights = [y for pin, y in plan["pins"] if fnmatch.fnmatchcase(pin, level["revision_pins"])]
        if not heights:
            sys.exit(f"spare plan: no pin matches {level['revision_pins']}")
        x = plan["boundary_depth"] + level["revision_inset"]
        y = sum(heights) / len(heights)
        lines.append(f"set ::spare_revision_place {{{x:.3f} {y:.3f}}}")
    else:
        lines.append("set ::spare_revision_place {}")

    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
