#!/usr/bin/env python3
# Deliberate test bug: every command damages a file in place, so run it only
# in a throw-away copy of the project.
import argparse
import pathlib
import re
import sys


def bank_orientation(text):
    """The west bank of lane 0 turns from MY to R0."""
    return re.subn(r"^(\s+- g_lane\\\[0\\\]\.u_lane\.u_bank0\.u_macro \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) FN ;",
                   r"\1 N ;", text, count=1, flags=re.M)


def station_band(text):
    """One register of the row stage of row 3 moves 250 um south, out of its band."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^(\s+- u_station_r3\.row_op_act\S* \S+ \+ PLACED \( -?\d+ )(-?\d+)( \))", re.M)
    return pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - 250 * units}{match.group(3)}",
                        text, count=1)


def cut_spef(text):
    """Only the first 2,000 nets keep their parasitics."""
    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    if len(sections) <= 2001:
        return text, 0
    return "".join(sections[:2001]), len(sections) - 2001


def feedthrough(text):
    """ring_in_valid drives the output buffer of ring_out_valid."""
    return re.subn(r"\(\.A\((\S+)\),(\s+)\.Y\(ring_out_valid\)\);", r"(.A(ring_in_valid),\2.Y(ring_out_valid));",
                   text, count=1)


def bus_plan(text):
    """The first setup slack of the segment table grows by 1 ps."""
    lines = text.split("\n")
    header = next((index for index, line in enumerate(lines)
                   if re.match(r"Bus\s+Segment\s+Row\s+Setup SS", line)), None)
    if header is None:
        return text, 0
    row = header + 2
    match = re.search(r"(?<![\w.])(\d+)\.(\d{3})(?![\w.])", lines[row])
    if not match:
        return text, 0
    value = f"{(int(match.group(1)) * 1000 + int(match.group(2)) + 1) / 1000:.3f}"
    lines[row] = lines[row][:match.start()] + value + lines[row][match.end():]
    return "\n".join(lines), 1


FAULTS = {"bank-orientation": bank_orientation, "station-band": station_band, "cut-spef": cut_spef,
          "feedthrough": feedthrough, "bus-plan": bus_plan}


def main():
    parser = argparse.ArgumentParser(description="Damage one input of a check in place.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("path")
    args = parser.parse_args()

    path = pathlib.Path(args.path)
    faulty, count = FAULTS[args.fault](path.read_text())
    if not count:
        sys.exit(f"plant: {args.fault} found nothing to change in {path}")
    path.write_text(faulty)
    print(f"plant: {args.fault} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
