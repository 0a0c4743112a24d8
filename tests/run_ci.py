#!/usr/bin/env python3

import subprocess
import sys
import time

# STEPS
# Each step is a make target. A step that cannot run fails, like one whose
# check fails, and later steps still run so that one landing shows every fault.
STEPS = [
    ("reference model and cases", "ci-model"),
    ("unit benches", "ci-unit"),
    ("simulation checks", "ci-checks"),
    ("tile sources: lock, design, bench, coverage", "ci-signoff-tile"),
    ("engine sources: lock, design, bench, coverage, mutants", "ci-signoff-engine"),
    ("tile through placement and its floorplan check", "ci-flow"),
    ("scan chains of the placed tile", "ci-scan"),
    ("placed tile against the RTL", "ci-equivalence"),
    ("early sign-off of both levels", "ci-early"),
]


def main():
    only = set(sys.argv[1:])
    passed = 0
    failed = 0
    for title, target in STEPS:
        if only and target not in only:
            continue
        start = time.time()
        result = subprocess.run(["make", "--no-print-directory", target])
        minutes = (time.time() - start) / 60
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"CI {verdict} {target} ({title}), {minutes:.1f} min", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
