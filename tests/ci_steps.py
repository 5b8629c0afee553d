#!/usr/bin/env python3
# ============================================================================
# ci_steps.py
# Runs the continuous-integration checks in order
# ============================================================================

import subprocess
import sys
import time
from pathlib import Path

# ------------------------------------------------------------------ steps
# Each step is a make target; a later step still runs after a failure so
# that one landing reports every broken check at once.
STEPS = [
    ("model tests",                 "model-test"),
    ("case files current",          "cases-check"),
    ("port check on bad ports",     "check-port-registers-cases"),
    ("view check on bad views",     "views-bad-cases"),
    ("leaf and formatter bench",    "unit-leaf"),
    ("walker bench",                "unit-walker"),
    ("read path bench",             "unit-read"),
    ("read path bench, 2.1 check",  "unit-read-bad"),
    ("register ring bench",         "unit-ring"),
    ("sign-off function checks",    "ci-signoff-function"),
    ("flow to global placement",    "flow-ci"),
    ("floorplan and scan check",    "check-floorplan"),
    ("placed cells, bad plan",      "check-placed-cells-bad"),
    ("equivalence of placement",    "equiv-place"),
    ("sign-off early checks",       "ci-signoff-early"),
]

DEPENDS = {
    "check-floorplan": "flow-ci",
    "check-placed-cells-bad": "flow-ci",
    "equiv-place": "flow-ci",
    "ci-signoff-early": "flow-ci",
}


def main() -> int:
    log_dir = Path("build/ci")
    log_dir.mkdir(parents=True, exist_ok=True)
    results = {}
    for title, target in STEPS:
        needed = DEPENDS.get(target)
        if needed and results.get(needed) is not True:
            print(f"FAIL  {title}: not run, because {needed} failed", flush=True)
            results[target] = False
            continue
        log_path = log_dir / f"{target}.log"
        start = time.time()
        with open(log_path, "w") as log:
            status = subprocess.run(["make", "--no-print-directory", target],
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        results[target] = status == 0
        verdict = "PASS" if status == 0 else "FAIL"
        print(f"{verdict}  {title} (make {target}, {seconds:.0f} s)", flush=True)
        if status != 0:
            tail = log_path.read_text(errors="replace").splitlines()[-25:]
            for line in tail:
                print(f"      {line}")
    passed = sum(1 for value in results.values() if value)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
