#!/usr/bin/env python3
import argparse
import decimal
import pathlib
import re
import sys

RULE = re.compile(r"^( *)=+( +=+)+ *$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
DIGEST = re.compile(r"input digest ``([0-9a-f]+)``")


class Failure(Exception):
    pass


# RST SIMPLE TABLES
def columns(rule):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]


def split_row(line, spans, number):
    cells = []
    for index, (start, end) in enumerate(spans):
        last = index == len(spans) - 1
        gap = line[end:spans[index + 1][0]] if not last else ""
        if gap.strip():
            raise Failure(f"line {number}: text between the columns ({line.strip()!r})")
        cells.append((line[start:] if last else line[start:end]).strip())
    if line[:spans[0][0]].strip():
        raise Failure(f"line {number}: text left of the table ({line.strip()!r})")
    if not cells[0]:
        raise Failure(f"line {number}: a row that continues the one above is not supported")
    return cells


def simple_tables(lines):
    """Every simple table as (first line, title, header, rows)."""
    tables = []
    index = 0
    while index < len(lines):
        if not RULE.match(lines[index]):
            index += 1
            continue
        start = index
        spans = columns(lines[start])
        rules = [start]
        index += 1
        while index < len(lines) and len(rules) < 3:
            if RULE.match(lines[index]):
                if columns(lines[index]) != spans:
                    raise Failure(f"line {index + 1}: the rule does not match the one on line {start + 1}")
                rules.append(index)
            elif not lines[index].strip():
                break
            index += 1
        if len(rules) != 3 or rules[1] != start + 2:
            raise Failure(f"line {start + 1}: a table without exactly one header row and a closing rule")
        header = split_row(lines[start + 1], spans, start + 2)
        rows = [split_row(lines[number], spans, number + 1) for number in range(rules[1] + 1, rules[2])]
        title = next((lines[number].strip() for number in range(start - 1, -1, -1) if lines[number].strip()), "")
        tables.append((start + 1, title, header, rows))
        index = rules[2] + 1
    return tables


def list_tables(lines):
    return [number + 1 for number, line in enumerate(lines) if line.strip().startswith(".. list-table::")]


# COMPARISON
def same(note, run):
    """The note's cell equals the run's when every number of the run,
    rounded to the places that the note prints, gives the note's number."""
    if note == run:
        return True
    if NUMBER.split(note) != NUMBER.split(run):
        return False
    for printed, value in zip(NUMBER.findall(note), NUMBER.findall(run)):
        places = len(printed.partition(".")[2])
        if len(value.partition(".")[2]) < places:
            return False
        step = decimal.Decimal(1).scaleb(-places)
        rounded = {decimal.Decimal(value).quantize(step, rounding=mode)
                   for mode in (decimal.ROUND_HALF_UP, decimal.ROUND_HALF_EVEN)}
        if decimal.Decimal(printed) not in rounded:
            return False
    return True


def key_width(rows, width):
    """Leading columns up to the first one of numbers alone, widened until
    every row has a key of its own."""
    keys = 1
    while keys < width and any(row[keys] and not NUMBER.match(row[keys]) for row in rows):
        keys += 1
    while keys < width and len({tuple(row[:keys]) for row in rows}) < len(rows):
        keys += 1
    return keys


def compare(title, header, run_rows, note_rows):
    differences = []
    keys = key_width(run_rows, len(header))

    def label(row):
        return " ".join(row[:keys])

    run_keys = [tuple(row[:keys]) for row in run_rows]
    note_keys = [tuple(row[:keys]) for row in note_rows]
    for key in sorted({key for key in note_keys if note_keys.count(key) > 1}):
        differences.append(f"{title}: the note has row {' '.join(key)} {note_keys.count(key)} times")
    note_by_key = dict(zip(note_keys, note_rows))
    for key, row in zip(run_keys, run_rows):
        if key not in note_by_key:
            differences.append(f"{title}: the note lacks row {label(row)}")
            continue
        for name, printed, value in zip(header[keys:], note_by_key[key][keys:], row[keys:]):
            if not same(printed, value):
                differences.append(f"{title}: row {label(row)}, {name}: the note has {printed or '(empty)'}, "
                                   f"the run gives {value or '(empty)'}")
    for key in note_keys:
        if key not in run_keys:
            differences.append(f"{title}: the note has row {' '.join(key)}, which the run does not give")
    common = [key for key in note_keys if key in run_keys]
    if common != [key for key in run_keys if key in common]:
        differences.append(f"{title}: the note lists the rows in another order")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the tables of the bus plan with the ones rebuilt from the runs.")
    parser.add_argument("note", help="the bus plan")
    parser.add_argument("rebuilt", help="the tables from bus_tables.py")
    args = parser.parse_args()

    try:
        note = pathlib.Path(args.note).read_text().splitlines()
        rebuilt = pathlib.Path(args.rebuilt).read_text().splitlines()
        try:
            note_tables = simple_tables(note)
        except Failure as error:
            raise Failure(f"{args.note}: {error}") from None
        try:
            run_tables = simple_tables(rebuilt)
        except Failure as error:
            raise Failure(f"{args.rebuilt}: {error}") from None
        if not run_tables:
            raise Failure(f"{args.rebuilt} holds no table")

        # The run is named by the digest of the flat run's inputs.
        run_digests = DIGEST.findall("\n".join(rebuilt))
        note_digests = DIGEST.findall("\n".join(note))
        if len(run_digests) != 1:
            raise Failure(f"{args.rebuilt} names {len(run_digests)} runs, not one")
    except (OSError, Failure) as error:
        print(f"FAIL the check could not run: {error}")
        print("bus plan check: FAIL")
        return 1

    differences = []
    if note_digests != run_digests:
        differences.append(f"the note names the run with input digest {', '.join(note_digests) or 'none'}, "
                           f"the tables were rebuilt from {run_digests[0]}")
    used = set()
    for _, title, header, rows in run_tables:
        matches = [table for table in note_tables if table[2] == header]
        if not rows:
            differences.append(f"{title}: the run gives no rows")
        if len(matches) != 1:
            differences.append(f"{title}: the note has {len(matches)} tables with the header {' | '.join(header)}")
            continue
        line, _, _, note_rows = matches[0]
        used.add(line)
        found = compare(title, header, rows, note_rows)
        differences += found
        print(f"{'FAIL' if found else 'PASS'} {title}: {len(rows)} rows against the note's table on line {line}")
    for line, _, header, _ in note_tables:
        if line not in used:
            print(f"not compared: the note's table on line {line} ({' | '.join(header)}), which no run gives")
    for line in list_tables(note):
        print(f"not compared: the note's list table on line {line}")

    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        print(f"bus plan check: FAIL ({len(differences)} {'difference' if len(differences) == 1 else 'differences'})")
        return 1
    print(f"bus plan check: PASS ({len(run_tables)} tables, input digest {run_digests[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
