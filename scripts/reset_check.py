#!/usr/bin/env python3
"""Four-state reset check of cfr_top in Icarus, with a Verilator run to compare against."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TESTBENCH = "tests/reset_check_tb.sv"
BENCH_TOP = "cfr_reset_check_tb"
MACRO_MODELS = "rtl/sram"
KIT_MODEL_DIR = "platforms/asap7/verilog/stdcell"

# The RTL instantiates ICGx1_ASAP7_75t_R, whose latch primitive lives in
# the INVBUF file.
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]

# Icarus notes that leave results alone. The first widens the sensitivity
# of an always_comb block to the whole array, and the second concerns a
# specify path of a kit flop that the design does not use.
HARMLESS_NOTES = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
]

# reads that the scenario expects answered after reset
EXPECTED_RESPONSES = 9

SUMMARY = re.compile(r"^RESET CHECK: (\d+) cycles checked from edge (\d+), (\d+) unknown outputs, "
                     r"(\d+) samples out, (\d+) responses$", re.M)

# The fault run removes the reset of the stage-72 valids.
FAULT_FILE = "rtl/cfr_sample_regs.sv"
FAULT_PATTERN = re.compile(r"if \(!out_reset_n\) begin\s*dpd_valid <= '0;\s*end else begin\s*"
                           r"(dpd_valid <= out_valid;)\s*end")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s (log {log})")
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout)
    return result, time.monotonic() - start


def sources(out, fault):
    design = json.loads(Path("design.json").read_text())
    files = [Path(name) for name in design["files"]]
    if fault:
        copy = out / "fault_rtl"
        copy.mkdir(parents=True, exist_ok=True)
        copied = []
        for name in files:
            text = name.read_text()
            if str(name) == FAULT_FILE:
                text, count = FAULT_PATTERN.subn(r"\1", text)
                if count != 1:
                    raise CheckError(f"fault: the dpd_valid reset was found {count} times in {FAULT_FILE}")
                print(f"fault: {copy / name.name} has no reset on dpd_valid")
            (copy / name.name).write_text(text)
            copied.append(copy / name.name)
        files = copied
    models = sorted(Path(MACRO_MODELS).glob("*.sv"))
    if not models:
        raise CheckError(f"no SRAM models in {MACRO_MODELS}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit = [Path(flow_home) / KIT_MODEL_DIR / name for name in KIT_MODELS]
    everything = files + models + kit + [Path(TESTBENCH)]
    missing = [str(path) for path in everything if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {', '.join(missing)}")
    return [str(path.resolve()) for path in everything]


def compile_icarus(files, out):
    image = out / "icarus.vvp"
    result, seconds = run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + files,
                          out / "icarus_compile.log", 300)
    notes = {}
    for line in result.stdout.splitlines():
        if not line.strip():
            continue
        if any(pattern.search(line) for pattern in HARMLESS_NOTES):
            place = line.split(": sorry")[0]
            notes[place] = notes.get(place, 0) + 1
            continue
        raise CheckError(f"Icarus: {line}")
    if result.returncode != 0 or not image.is_file():
        raise CheckError(f"Icarus compile failed (exit {result.returncode}), see {out / 'icarus_compile.log'}")
    by_file = {}
    for place, count in notes.items():
        name, line = place.rsplit(":", 1)
        entry = by_file.setdefault(Path(name).name, [0, []])
        entry[0] += count
        entry[1].append(line)
    print(f"icarus compile: {seconds:.0f} s")
    for name, (count, lines) in sorted(by_file.items()):
        print(f"  {count} notes from {name}, lines {', '.join(sorted(lines, key=int))}")
    return image


def summary(output, name):
    match = SUMMARY.search(output)
    if not match or "$finish" not in output:
        raise CheckError(f"{name}: no summary line, the run did not finish")
    checked, first_edge, unknowns, samples, responses = (int(value) for value in match.groups())
    return checked, first_edge, unknowns, samples, responses


def reset_run(image, out, seed):
    result, seconds = run(["vvp", "-n", str(image), f"+seed={seed}"], out / "reset_run.log", 900)
    output = result.stdout
    for line in output.splitlines():
        if line.startswith("UNKNOWN") or line.startswith("RESET CHECK FAIL:"):
            print(line)
    checked, first_edge, unknowns, samples, responses = summary(output, "four-state run")
    print(f"four-state run: {seconds:.0f} s, {checked} cycles checked from edge {first_edge}, "
          f"{unknowns} unknown outputs, {samples} samples out, {responses} responses")
    problems = []
    if result.returncode != 0:
        problems.append(f"vvp exit {result.returncode}")
    if "RESET CHECK PASS" not in output or unknowns:
        problems.append(f"{unknowns} unknown outputs after reset")
    if checked == 0 or samples == 0:
        problems.append("no output checked")
    if responses < EXPECTED_RESPONSES:
        problems.append(f"{responses} responses, the scenario reads {EXPECTED_RESPONSES} times after reset")
    return problems


def traces(output, name):
    lines = {}
    for line in output.splitlines():
        if line.startswith("TRACE "):
            fields = line.split()
            lines[int(fields[1])] = fields[2:]
    if not lines:
        raise CheckError(f"{name}: no trace lines")
    return lines


def start_verilator(files, out, threads):
    """Builds the same bench in Verilator while Icarus runs."""
    build = out / "verilator"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--Mdir", str(build),
               "--top-module", BENCH_TOP, "-CFLAGS", "-O0"] + files
    log = open(out / "verilator_build.log", "w")
    log.write(" ".join(command) + "\n")
    log.flush()
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
    return process, log, time.monotonic(), build / f"V{BENCH_TOP}"


def compare_run(image, verilator, out, seed):
    """The same scenario with known inputs in both simulators. Every output
    digit that Icarus knows must equal Verilator's."""
    plusargs = ["+known", "+trace", f"+seed={seed}"]
    icarus, icarus_seconds = run(["vvp", "-n", str(image)] + plusargs, out / "compare_icarus.log", 900)
    process, log, build_start, binary = verilator
    try:
        returncode = process.wait(timeout=1200)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError("the Verilator build ran past 1200 s")
    finally:
        log.close()
    build_seconds = time.monotonic() - build_start
    if returncode != 0 or not binary.is_file():
        raise CheckError(f"Verilator build failed (exit {returncode}), see {out / 'verilator_build.log'}")
    second_run, run_seconds = run([str(binary)] + plusargs + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                  out / "compare_verilator.log", 600)
    for result, name in ((icarus, "Icarus"), (second_run, "Verilator")):
        if result.returncode != 0 or "RESET CHECK PASS" not in result.stdout:
            raise CheckError(f"{name} run with known inputs did not pass")
    first = traces(icarus.stdout, "Icarus")
    second = traces(second_run.stdout, "Verilator")
    if sorted(first) != sorted(second):
        raise CheckError(f"the simulators checked different cycles ({len(first)} and {len(second)})")
    compared = unknown = 0
    mismatches = []
    for edge in sorted(first):
        for field, (left, right) in enumerate(zip(first[edge], second[edge])):
            if len(left) != len(right):
                mismatches.append(f"edge {edge} field {field}: widths differ")
                continue
            for digit, (mine, theirs) in enumerate(zip(left.lower(), right.lower())):
                if mine in "xz":
                    unknown += 1
                elif mine == theirs:
                    compared += 1
                else:
                    mismatches.append(f"edge {edge} field {field} digit {digit}: Icarus {mine}, Verilator {theirs}")
    print(f"compare: Icarus {icarus_seconds:.0f} s, Verilator build {build_seconds:.0f} s and run {run_seconds:.0f} s, "
          f"{len(first)} cycles, {compared} digits equal, {unknown} unknown in Icarus, {len(mismatches)} differ")
    for line in mismatches[:10]:
        print(f"  {line}")
    return [f"{len(mismatches)} output digits differ between Icarus and Verilator"] if mismatches else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/own_checks/reset_check", type=Path)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--threads", default=3, type=int)
    parser.add_argument("--no-compare", action="store_true", help="skip the Verilator comparison")
    parser.add_argument("--fault", action="store_true",
                        help="check a copy of the RTL whose dpd_valid register has no reset")
    args = parser.parse_args()

    # paths below are the repository's own
    args.out = args.out.resolve()
    os.chdir(Path(__file__).resolve().parent.parent)

    start = time.monotonic()
    problems = []
    verilator = None
    try:
        tools = ["iverilog", "vvp"] + ([] if args.no_compare else ["verilator"])
        missing = [tool for tool in tools if shutil.which(tool) is None]
        if missing:
            raise CheckError(f"missing tools: {', '.join(missing)}")
        args.out.mkdir(parents=True, exist_ok=True)
        files = sources(args.out, args.fault)

        # Icarus takes one thread beside the Verilator build
        if not args.no_compare:
            verilator = start_verilator(files, args.out, max(1, args.threads - 1))
        image = compile_icarus(files, args.out)
        problems += reset_run(image, args.out, args.seed)
        if verilator:
            problems += compare_run(image, verilator, args.out, args.seed)
            verilator = None
    except CheckError as error:
        problems.append(str(error))
    finally:
        if verilator:
            verilator[0].kill()
            verilator[0].wait()
            verilator[1].close()

    for problem in problems:
        print(f"FAIL: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"reset check: {verdict}, {time.monotonic() - start:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
