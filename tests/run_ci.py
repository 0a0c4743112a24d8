#!/usr/bin/env python3

import pathlib
import subprocess
import sys
import threading
import time

# STEPS
# Each step is a make target. The two lanes share no target and run side by
# side; the steps of one lane run in order. A step that cannot run fails,
# like one whose check fails, and later steps still run so that one landing
# shows every fault. The speed grade's tile copies the derivative tile's
# floorplan, so the grade's steps follow ci-flow-l4 in the same lane.
LANES = {
    "sources": [
        ("reference model and cases", "ci-model"),
        ("unit benches", "ci-unit"),
        ("simulation checks", "ci-checks"),
        ("tile sources: lock, design, bench, coverage, mutants", "ci-signoff-tile"),
        ("simulation checks of the 4-lane derivative", "ci-checks-l4"),
        ("4-lane sources of both levels: lock, design, bench, coverage", "ci-signoff-l4"),
        ("simulation checks of ECO 1 on its patched sources", "ci-checks-eco1"),
        ("ECO 1 sources of both levels: lock, design, bench", "ci-signoff-eco1"),
        ("spare base sources of both levels: lock, design, bench, reset runs", "ci-signoff-spare"),
        ("simulation checks of ECO 2 on its patched sources", "ci-checks-eco2"),
        ("ECO 2 sources of both levels: lock, design, bench", "ci-signoff-eco2"),
    ],
    "layout": [
        ("engine sources: lock, design, bench, coverage, mutants", "ci-signoff-engine"),
        ("tile through placement and its floorplan check", "ci-flow"),
        ("feed points of the IR-drop checks against their generator", "ci-feed-points"),
        ("scan chains of the placed tile", "ci-scan"),
        ("placed tile against the RTL", "ci-equivalence"),
        ("early sign-off of both levels", "ci-early"),
        ("derivative tile through placement and its floorplan check", "ci-flow-l4"),
        ("1.0 GHz grade sources of both levels: lock, design, bench, reset runs", "ci-signoff-grade"),
        ("1.0 GHz grade tile through placement and its floorplan check", "ci-flow-grade"),
        ("early sign-off of both 1.0 GHz grade levels", "ci-early-grade"),
        ("spare base tile through placement, its floorplan and spare checks", "ci-flow-spare"),
        ("early sign-off of both spare base levels", "ci-early-spare"),
    ],
}
LOGS = pathlib.Path("build/ci/logs")

lock = threading.Lock()
results = []


def run_lane(name, steps, only):
    for title, target in steps:
        if only and target not in only:
            continue
        log = LOGS / f"{target}.log"
        start = time.time()
        with open(log, "w") as stream:
            result = subprocess.run(["make", "--no-print-directory", target], stdout=stream, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        with lock:
            if result.returncode != 0:
                print(f"--- last lines of {log}", flush=True)
                print("".join(open(log, errors="replace").readlines()[-40:]), flush=True)
            print(f"CI {verdict} {target} ({title}), {minutes:.1f} min, lane {name}", flush=True)
            results.append(result.returncode == 0)


def main():
    only = set(sys.argv[1:])
    LOGS.mkdir(parents=True, exist_ok=True)
    start = time.time()
    threads = [threading.Thread(target=run_lane, args=(name, steps, only)) for name, steps in LANES.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed, {(time.time() - start) / 60:.1f} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
