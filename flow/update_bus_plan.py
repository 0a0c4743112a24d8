#!/usr/bin/env python3
"""Write the tables of a flat run into a bus plan note, and name the run."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from check_bus_plan import RULE, Failure, simple_tables  # noqa: E402

RUN = re.compile(r"The tables of this note come from the run of \S+ at \S+ UTC, which has the input digest ``[0-9a-f]+``\. "
                 r"It used the scripts of commit ``[0-9a-f]+``")
HEADLINE = re.compile(r"input digest ``([0-9a-f]+)``, run on (\S+) (\S+) UTC at commit (\S+)")


def table_span(lines, start):
    """First and last line index of the simple table whose header row is on line start (1-based)."""
    first = start - 2
    rules = 0
    index = first
    while rules < 3:
        if RULE.match(lines[index]):
            rules += 1
        index += 1
    return first, index - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("note")
    parser.add_argument("rebuilt", help="the tables from bus_tables.py")
    args = parser.parse_args()

    note = pathlib.Path(args.note).read_text().splitlines()
    rebuilt = pathlib.Path(args.rebuilt).read_text().splitlines()
    try:
        run_tables = simple_tables(rebuilt)
    except Failure as error:
        sys.exit(f"update_bus_plan: {args.rebuilt}: {error}")
    headline = HEADLINE.search(rebuilt[0])
    if not headline or not run_tables:
        sys.exit(f"update_bus_plan: {args.rebuilt} names no run or holds no table")
    digest, day, time, commit = headline.groups()

    # Tables are replaced from the bottom up, so earlier line numbers hold.
    replacements = []
    for line, title, header, _ in run_tables:
        matches = [table for table in simple_tables(note) if table[2] == header]
        if len(matches) != 1:
            sys.exit(f"update_bus_plan: {title}: the note has {len(matches)} tables with this header")
        replacements.append((table_span(note, matches[0][0]), table_span(rebuilt, line)))
    for (first, last), (new_first, new_last) in sorted(replacements, reverse=True):
        note[first:last + 1] = rebuilt[new_first:new_last + 1]

    text = "\n".join(note) + "\n"
    named = (f"The tables of this note come from the run of {day} at {time} UTC, which has the input digest "
             f"``{digest}``. It used the scripts of commit ``{commit}``")
    text, count = RUN.subn(named, text)
    if count != 1:
        sys.exit("update_bus_plan: the note has no sentence that names its run")
    pathlib.Path(args.note).write_text(text)
    print(f"update_bus_plan: {len(replacements)} tables from the run with input digest {digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
