#!/usr/bin/env python3
"""Runs the project's checks in three lanes side by side and prints one line per check and a total."""

import os
import subprocess
import sys
import threading
import time
from pathlib import Path

THREADS = os.environ.get("NUM_THREADS", "8")

# no routed partition in CI: the top is placed on the preliminary abstract
PRELIM = "PARTITION_LEF=build/cfr_top/prelim/cfr_partition.lef"
LOGS = Path("build/ci_logs")

# Verification, the partition's flow and the top's flow run side by side.
# Within a lane each check waits for the one before it, and a check that
# names another waits for that one too: the top is placed on the abstract
# of the partition's floorplan.
LANES = [
    [
        ("model tests", ["python3", "-m", "pytest", "-q", "model/test_model.py"]),
        ("cases up to date", ["python3", "scripts/check_cases.py"]),
        ("signoff cfr_top", ["signoff", "run", "signoff/cfr_top.toml", "--only", "lock,design,bench,coverage,mutants",
                             "-j", THREADS, "--out", "build/signoff/ci_cfr_top"]),
        ("signoff cfr_partition", ["signoff", "run", "signoff/cfr_partition.toml", "--only", "lock,design,bench",
                                   "-j", THREADS, "--out", "build/signoff/ci_cfr_partition"]),
        ("reset check cfr_top", ["make", f"NUM_THREADS={THREADS}", "reset-check"]),
    ],
    [
        ("floorplan cfr_partition", ["make", f"NUM_THREADS={THREADS}", "floorplan-cfr_partition"]),
        ("place cfr_partition", ["make", f"NUM_THREADS={THREADS}", "place-cfr_partition"]),
        ("scan shift cfr_partition", ["make", f"NUM_THREADS={THREADS}", "scan-cfr_partition"]),
        ("floorplan check cfr_partition", ["make", f"NUM_THREADS={THREADS}", "check-cfr_partition"]),
        ("early cfr_partition", ["signoff", "run", "signoff/cfr_partition.toml", "--early",
                                 "build/cfr_partition/3_place.odb", "-j", THREADS,
                                 "--out", "build/signoff/ci_early_cfr_partition"]),
    ],
    [
        ("synth cfr_top", ["make", f"NUM_THREADS={THREADS}", PRELIM, "synth-cfr_top"]),
        ("early cfr_top", ["signoff", "run", "signoff/cfr_top.toml", "--early", "build/cfr_top/synth.v",
                           "-j", THREADS, "--out", "build/signoff/ci_early_cfr_top"]),
        ("place cfr_top", ["make", f"NUM_THREADS={THREADS}", PRELIM, "place-cfr_top",
                           "-o", "build/cfr_partition/2_floorplan.odb"], "floorplan cfr_partition"),
        ("floorplan check cfr_top", ["make", f"NUM_THREADS={THREADS}", PRELIM, "check-cfr_top",
                                     "-o", "build/cfr_partition/2_floorplan.odb"]),
    ],
]

lock = threading.Lock()
results = {}
finished = {name: threading.Event() for checks in LANES for name, *_ in checks}


def run_lane(checks):
    for name, command, *after in checks:
        blocked = [other for other in after if not (finished[other].wait() and results.get(other, False))]
        if blocked:
            with lock:
                print(f"== {name}: FAIL, not run because {', '.join(blocked)} failed", flush=True)
                results[name] = False
        else:
            run_check(name, command)
        finished[name].set()


def run_check(name, command):
    log = LOGS / (name.replace(" ", "_") + ".log")
    with lock:
        print(f"== {name}: {' '.join(command)} (log {log})", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        outcome = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    verdict = "PASS" if outcome.returncode == 0 else f"FAIL (exit {outcome.returncode})"
    with lock:
        if outcome.returncode:
            lines = log.read_text(errors="replace").splitlines()
            print("\n".join(f"   {line}" for line in lines[-40:]))
        print(f"== {name}: {verdict}, {seconds:.0f} s", flush=True)
        results[name] = outcome.returncode == 0


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    # The SRAM views are shared by both flow lanes, so they are made first.
    run_check("sram views", ["make", "build/sram/fakeram7_256x32.lib", "build/sram/fakeregfile_64x64.lib"])
    lanes = [threading.Thread(target=run_lane, args=(checks,)) for checks in LANES]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()
    expected = ["sram views"] + [name for checks in LANES for name, *_ in checks]
    failed = [name for name in expected if not results.get(name, False)]
    for name in failed:
        print(f"failed: {name}")
    print(f"check: {len(expected) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
