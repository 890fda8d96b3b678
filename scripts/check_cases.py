#!/usr/bin/env python3
"""Regenerates every test case in a scratch folder and fails if any committed file differs."""

import filecmp
import subprocess
import sys
import tempfile
from pathlib import Path

CASES = Path("tests/cases")


def main():
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
    if not committed:
        print("no committed cases under tests/cases")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, "model/gen_cases.py", "--out", scratch], check=True)
        fresh = sorted(path.relative_to(scratch) for path in Path(scratch).rglob("*") if path.is_file())
        stale = [str(name) for name in committed if name not in fresh]
        stale += [str(name) for name in fresh if name not in committed]
        stale += [str(name) for name in committed if name in fresh and not filecmp.cmp(CASES / name, Path(scratch) / name, shallow=False)]
    for name in stale:
        print(f"out of date: tests/cases/{name}")
    print(f"{len(committed)} case files, {len(stale)} out of date")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
