#!/usr/bin/env python3
"""The bench at the other supported values of LANES.

The specification (Parameters) lets LANES in eq_pkg take 7, 8 and 10, and the schedule tables, the bank
layout and the group adders of eq_combine are constant functions of it. Sign-off's bench, coverage and
mutant checks elaborate the RTL as it stands, at 8 lanes. This check writes a copy of eq_pkg with another
value, writes the block test vectors with the banks laid out for that value (model/gen_cases.py --lanes),
and runs the unchanged bench, which compares every extrinsic LLR at the ports of plumbago_eq with the
reference model. Every run must end in BENCH PASS, or be a listed miss: a row
"project:lanes:LANES<N>:<test>" of tb/pending, with its cause. A listed run that passes fails the check,
since its row must then go. The clock gate cell is the behavioural model that
the project's other simulations use (tests/scan/clock_gate.v).

--mutate FILE applies a one-line change to an RTL file first (the file names the RTL file, the line, and
the old and new text); it is the check's bad input.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_netlist import CLOCK_GATE, MACRO_MODELS, CheckError, build_once, run

PENDING = "tb/pending"
BUILD_LIMIT_S = 3600
RUN_LIMIT_S = 1800
LANES_LINE = re.compile(r"(parameter int LANES = )(\d+)(;)")


def fail(message):
    print(f"check_lanes: FAIL {message}")
    sys.exit(1)


def read_mutation(path):
    # lines "file: ...", "line: N", "old: ...", "new: ..."
    fields = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, sep, value = line.partition(":")
        if not sep or key.strip() not in ("file", "line", "old", "new"):
            raise CheckError(f"{path} line {number} is not 'file:', 'line:', 'old:' or 'new:'")
        fields[key.strip()] = value.strip()
    missing = [key for key in ("file", "line", "old", "new") if key not in fields]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    return fields["file"], int(fields["line"]), fields["old"], fields["new"]


def write_sources(sources, lanes, out, mutation):
    # the design's files, with eq_pkg at the given LANES and the mutated file, if any, copied into out
    rtl = out / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    written = []
    mutated = False
    for source in sources:
        path = Path(source)
        text = path.read_text()
        if path.name == "eq_pkg.sv":
            found = LANES_LINE.findall(text)
            if len(found) != 1:
                raise CheckError(f"{source} holds {len(found)} lines 'parameter int LANES = N;', not one")
            text = LANES_LINE.sub(lambda match: f"{match.group(1)}{lanes}{match.group(3)}", text)
        if mutation and path.as_posix() == mutation[0]:
            _, number, old, new = mutation
            lines = text.split("\n")
            if number > len(lines) or old not in lines[number - 1]:
                raise CheckError(f"line {number} of {source} does not hold '{old}'")
            lines[number - 1] = lines[number - 1].replace(old, new, 1)
            text = "\n".join(lines)
            mutated = True
        copy = rtl / path.name
        copy.write_text(text)
        written.append(copy)
    if mutation and not mutated:
        raise CheckError(f"{mutation[0]} is no file of design.json")
    return written


def listed_misses():
    # rows of the project's pending list for this check
    misses = {}
    try:
        lines = Path(PENDING).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{PENDING} cannot be read: {error}")
    for line in lines:
        found = re.match(r"project:lanes:LANES(\d+):(\w+)\s+(\S.*)", line)
        if found:
            misses[(int(found.group(1)), found.group(2))] = found.group(3)
        elif line.startswith("project:lanes"):
            raise CheckError(f"{PENDING} row '{line[:60]}' is not 'project:lanes:LANES<N>:<test> cause'")
    return misses


def build_lanes(lanes, sources, bench, out, mutation):
    out.mkdir(parents=True, exist_ok=True)
    rtl = write_sources(sources, lanes, out, mutation)

    # the block test vectors with the banks laid out for this LANES, and the readings as they are
    cases = out / "tests" / "cases"
    shutil.rmtree(cases, ignore_errors=True)
    run([sys.executable, "model/gen_cases.py", "--lanes", str(lanes), "--out", str(cases / "blocks")],
        out / "gen_cases.log", 600)
    for data in bench["data"]:
        if Path(data).name != "blocks":
            shutil.copytree(data, cases / Path(data).name)

    started = time.time()
    (out / "obj").mkdir(exist_ok=True)
    build_once(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-MULTIDRIVEN", "--top-module", bench["top"], "--timescale",
                bench.get("timescale", "1ns/1ps"), "-j", "4", "--Mdir", str(out / "obj"),
                "-CFLAGS", "-O1", "-o", "bench"],
               rtl + [CLOCK_GATE] + MACRO_MODELS + bench["files"], out, BUILD_LIMIT_S)
    return time.time() - started


def simulate(out, test, period_ns):
    log = out / f"{test}.log"
    started = time.time()
    try:
        output = subprocess.run([str((out / "obj" / "bench").resolve()), f"+test={test}", f"+period_ns={period_ns}"],
                                cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_LIMIT_S).stdout
    except subprocess.TimeoutExpired:
        return test, "time-out", [], time.time() - started
    log.write_text(output)
    if "BENCH PASS" in output and "BENCH FAIL" not in output:
        verdict = "pass"
    else:
        failures = [line for line in output.splitlines() if "BENCH FAIL" in line]
        verdict = failures[0] if failures else "no BENCH PASS line"
    figures = [line.split(None, 1)[1] for line in output.splitlines() if line.startswith("FIGURE ")]
    return test, verdict, figures, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, action="append", help="LANES values to run (default 7 and 10)")
    parser.add_argument("--tests", help="comma-separated bench tests (default: the plusargs of design.json)")
    parser.add_argument("--mutate", help="a one-line change to an RTL file, the bad input")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/checks/lanes")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    try:
        design = json.loads(Path("design.json").read_text())
        sources = list(design["files"])
        bench = design["bench"]
        period_ns = design["clocks"][0]["period_ns"]
        plusargs = bench["plusargs"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"design.json cannot be read: {error}")
    tests = args.tests.split(",") if args.tests else [re.fullmatch(r"\+test=(\w+)", arg).group(1) for arg in plusargs]
    lanes_list = args.lanes or [7, 10]

    failures = []
    misses = []
    try:
        mutation = read_mutation(args.mutate) if args.mutate else None
        listed = {} if mutation else listed_misses()
        outs = {lanes: Path(args.out) / f"lanes_{lanes}" for lanes in lanes_list}
        # the builds of the LANES values run side by side
        with ThreadPoolExecutor(max_workers=len(lanes_list)) as pool:
            jobs = {lanes: pool.submit(build_lanes, lanes, sources, bench, outs[lanes], mutation) for lanes in lanes_list}
            for lanes in lanes_list:
                print(f"check_lanes: LANES {lanes} built in {jobs[lanes].result():.0f} s")

        for lanes in lanes_list:
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                results = list(pool.map(lambda test: simulate(outs[lanes], test, period_ns), tests))
            for test, verdict, figures, seconds in results:
                shown = ", ".join(figures)
                cause = listed.pop((lanes, test), None)
                if verdict != "pass" and cause is not None:
                    shown_verdict = f"listed miss: {verdict}"
                    misses.append(f"LANES {lanes} test {test}: {verdict}")
                elif verdict == "pass" and cause is not None:
                    shown_verdict = "pass, but listed in " + PENDING
                    failures.append(f"LANES {lanes} test {test} passes and its row in {PENDING} must go")
                else:
                    shown_verdict = verdict
                    if verdict != "pass":
                        failures.append(f"LANES {lanes} test {test}: {verdict}")
                print(f"check_lanes: LANES {lanes:2d} {test:12s} {seconds:6.0f} s  {shown_verdict}"
                      + (f"  ({shown})" if shown else ""))
        for (lanes, test) in listed:
            if args.lanes or args.tests:
                print(f"check_lanes: note: {PENDING} lists LANES {lanes} test {test}, which this partial run leaves out")
            else:
                failures.append(f"{PENDING} lists LANES {lanes} test {test}, which the check does not run")
    except CheckError as error:
        fail(str(error))

    for failure in failures:
        print(f"check_lanes: FAIL {failure}")
    if failures:
        sys.exit(1)
    for miss in misses:
        print(f"check_lanes: MISS {miss} (listed in {PENDING})")
    runs = len(tests) * len(lanes_list)
    if misses:
        print(f"check_lanes: OPEN, {runs - len(misses)} of {runs} bench runs at LANES "
              f"{', '.join(map(str, lanes_list))} pass and {len(misses)} listed miss(es) fail")
    else:
        print(f"check_lanes: PASS, {runs} bench runs at LANES {', '.join(map(str, lanes_list))}")


if __name__ == "__main__":
    main()
