#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
THREADS = 4
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the candidate is refused",
    4: "the job, a library or the reference is refused",
    5: "the checker could not run",
}
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equivalence: FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
        except OSError as error:
            fail(f"could not start {command[0]}: {error}")
    return result.returncode


def tie_low(text, module, pin, width):
    # Every connection of the pin on instances of the module, up to the
    # instance's closing parenthesis.
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+\S+\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((\{[^}]*\}|[^()]*)\)")
    count = 0

    def tie(match):
        nonlocal count
        body, found = connection.subn(f".{pin}({width}'b{'0' * width})", match.group(0))
        count += found
        return body

    return instance.sub(tie, text), count


def main():
    parser = argparse.ArgumentParser(description="Prove a level's placed netlist equal to its RTL.")
    parser.add_argument("design", help="design description (designs/LEVEL.json)")
    parser.add_argument("--database", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages of the placed netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="+", default=[])
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=0|1, held through the proof")
    parser.add_argument("--tie-low", nargs="*", default=[], help="MODULE:PIN:WIDTH, tied on both sides")
    parser.add_argument("--swap-first", nargs=2, metavar=("CELL", "OTHER"),
                        help="change the first CELL of the candidate into OTHER; the proof must then fail")
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    options = parser.parse_args()

    design = json.load(open(options.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    root = pathlib.Path(options.design).resolve().parent.parent

    # The checker refuses a path through a symbolic link and inputs in its
    # own folder, so it runs in the resolved folder with inputs one below.
    work = pathlib.Path(options.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("job.yaml", "eqcheck.out", "eqcheck.log", "report.json"):
        (work / stale).unlink(missing_ok=True)

    database = pathlib.Path(options.database).resolve()
    stages = pathlib.Path(options.stages).resolve()
    if not database.is_file():
        fail(f"no placed database at {database}")
    if not (stages / "hints.lec").is_file():
        fail(f"no synthesis stages at {stages}")
    shutil.copytree(stages, inputs / "stages")

    # PLACED NETLIST
    environment = dict(os.environ,
                       EQUIVALENCE_DATABASE=str(database),
                       EQUIVALENCE_NETLIST=str(inputs / "placed.v"),
                       EQUIVALENCE_CANDIDATE=str(inputs / "candidate.v"),
                       EQUIVALENCE_REMOVE_PORTS=" ".join(options.remove_port))
    layout = os.environ.get("PNR_EXE", "laypnr")
    if run([layout, "-threads", "1", "-exit", str(HERE / "equivalence_netlist.tcl")],
           work / "netlist.log", env=environment) != 0 or not (inputs / "candidate.v").is_file():
        fail(f"could not write the placed netlist (log {work / 'netlist.log'})")

    # REFERENCE
    synthesis = os.environ.get("SYNTH_EXE", "gatesyn")
    command = [synthesis, "ref", "--top", top, "--threads", str(THREADS),
               "-o", str(inputs / "reference.v"), "--findings", str(inputs / "findings.txt")]
    for library in options.lib:
        command += ["--lib", library]
    for box in options.blackbox:
        command += ["--blackbox", box]
    for port in options.remove_port:
        command += ["--remove-port", port]
    command += [str(root / name) for name in design["files"]]
    if run(command, work / "reference.log", cwd=root) != 0 or not (inputs / "reference.v").is_file():
        fail(f"could not write the reference (log {work / 'reference.log'})")
    # An X of the reference would have to be taken as a don't-care, which
    # weakens the proof, so the RTL must give none.
    findings = [line.strip() for line in open(inputs / "findings.txt") if line.strip()]
    unknown = [line for line in findings if line.split()[0] in X_FINDINGS]
    if unknown:
        fail("the reference has X or undriven values: " + "; ".join(unknown))

    # SCAN WIRING OF BOXES
    # Scan pins of boxes that the stitched chains reach by another path than
    # the RTL's are tied low in both designs.
    for item in options.tie_low:
        module, pin, width = item.split(":")
        for name in ("reference.v", "candidate.v"):
            path = inputs / name
            text, count = tie_low(path.read_text(), module, pin, int(width))
            if count == 0:
                fail(f"no pin {pin} of {module} in {name}")
            path.write_text(text)
            print(f"equivalence: tied {pin} of {count} {module} instances low in {name}")

    # FAULT
    if options.swap_first:
        cell, other = options.swap_first
        path = inputs / "candidate.v"
        text = path.read_text()
        match = re.search(r"^\s*(" + re.escape(cell) + r")\s+(\S+)", text, re.M)
        if match is None:
            fail(f"no {cell} in the candidate")
        path.write_text(text[:match.start(1)] + other + text[match.end(1):])
        print(f"equivalence: the candidate's {match.group(2)} is now {other}, was {cell}")

    # JOB
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = dict(item.split("=") for item in options.constant)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/candidate.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(pathlib.Path(library).resolve() for library in options.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {options.budget}",
        f"threads: {THREADS}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Glitches on clocks and resets, and the crossings between the clocks,
    # are not checked when there is more than one clock.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    # PROOF
    checker = os.environ.get("EQUIV_EXE", "eqcheck")
    start = time.time()
    code = run([checker, "--config", "job.yaml"], work / "eqcheck.out", cwd=work)
    seconds = time.time() - start
    output = open(work / "eqcheck.out").read().splitlines()
    shown = [line for line in output if "Verdict:" in line or "Found difference" in line]
    shown += [line for line in output if "diagnosis:" in line][:4]
    for line in shown:
        print(line.split("] ")[-1])
    print(f"equivalence: {top}: exit {code} ({VERDICTS.get(code, 'unknown')}) after {seconds:.1f} s, in {work}")

    if options.swap_first:
        if code != 1:
            fail("the changed netlist was not found unequal")
        print(f"equivalence: {top}: PASS, the changed netlist is unequal")
        return 0
    if code != 0:
        fail(f"{top} is not proven equal to its RTL")
    print(f"equivalence: {top}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
