#!/usr/bin/env python3
"""Runs the project's checks in order and prints one line per check and a total."""

import os
import subprocess
import sys
import time

THREADS = os.environ.get("NUM_THREADS", "8")

CHECKS = [
    ("model tests", ["python3", "-m", "pytest", "-q", "model/test_model.py"]),
    ("cases up to date", ["python3", "scripts/check_cases.py"]),
    ("signoff cfr_top", ["signoff", "run", "signoff/cfr_top.toml", "--only", "lock,design,bench,coverage,mutants",
                         "-j", THREADS, "--out", "build/signoff/ci_cfr_top"]),
    ("signoff cfr_partition", ["signoff", "run", "signoff/cfr_partition.toml", "--only", "lock,design,bench",
                               "-j", THREADS, "--out", "build/signoff/ci_cfr_partition"]),
    ("reset check cfr_top", ["make", f"NUM_THREADS={THREADS}", "reset-check"]),
    ("place cfr_partition", ["make", f"NUM_THREADS={THREADS}", "place-cfr_partition"]),
    ("scan shift cfr_partition", ["make", f"NUM_THREADS={THREADS}", "scan-cfr_partition"]),
    ("floorplan check cfr_partition", ["make", f"NUM_THREADS={THREADS}", "check-cfr_partition"]),
    ("early cfr_partition", ["signoff", "run", "signoff/cfr_partition.toml", "--early", "build/cfr_partition/3_place.odb",
                             "-j", THREADS, "--out", "build/signoff/ci_early_cfr_partition"]),
    ("synth cfr_top", ["make", f"NUM_THREADS={THREADS}", "synth-cfr_top"]),
    ("early cfr_top", ["signoff", "run", "signoff/cfr_top.toml", "--early", "build/cfr_top/synth.v",
                       "-j", THREADS, "--out", "build/signoff/ci_early_cfr_top"]),
]


def main():
    passed, failed = [], []
    for name, command in CHECKS:
        start = time.monotonic()
        print(f"== {name}: {' '.join(command)}", flush=True)
        outcome = subprocess.run(command)
        seconds = time.monotonic() - start
        verdict = "PASS" if outcome.returncode == 0 else f"FAIL (exit {outcome.returncode})"
        print(f"== {name}: {verdict}, {seconds:.0f} s", flush=True)
        (passed if outcome.returncode == 0 else failed).append(name)
    for name in failed:
        print(f"failed: {name}")
    print(f"check: {len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
