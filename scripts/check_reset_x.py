#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

BENCH = "tests/reset_x/reset_x_tb.sv"
CLOCK_GATE_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
TIME_LIMIT_S = 300


def fail(message):
    print(f"check_reset_x: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[],
                        help="a module file that stands in for the RTL file of the same name")
    parser.add_argument("--out", default="build/checks/reset_x")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    try:
        design = json.loads(pathlib.Path("design.json").read_text())
        sources = list(design["files"])
        macros = design["macros"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"design.json cannot be read: {error}")

    for replacement in args.replace:
        name = pathlib.Path(replacement).name
        matches = [index for index, path in enumerate(sources) if pathlib.Path(path).name == name]
        if not matches:
            fail(f"{replacement} replaces no RTL file")
        sources[matches[0]] = replacement

    # macros by their own models, the clock gate by the kit's
    sources += [f"models/{macro}.sv" for macro in macros]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sources.append(os.path.join(flow_home, CLOCK_GATE_MODEL))
    sources.insert(0, BENCH)
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail(f"missing source {' '.join(missing)}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "reset_x.vvp"
    compile_log = out / "compile.log"
    sim_log = out / "sim.log"

    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image)] + sources,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    compile_log.write_text(compile_run.stdout)
    if compile_run.returncode != 0:
        print(compile_run.stdout[-3000:])
        fail(f"iverilog stopped, see {compile_log}")

    try:
        sim_run = subprocess.run(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIME_LIMIT_S} s")
    sim_log.write_text(sim_run.stdout)

    lines = sim_run.stdout.splitlines()
    for line in lines:
        if line.startswith("RESET_X"):
            print(line)
    if any(line.startswith("RESET_X FAIL") and "unknown" in line for line in lines):
        fail(f"a control output is unknown after reset, see {sim_log}")
    if any(line.startswith("RESET_X FAIL") for line in lines):
        fail(f"a clock gate is wrong around reset, see {sim_log}")
    if sim_run.returncode != 0 or not any(line.startswith("RESET_X PASS") for line in lines):
        fail(f"the bench did not finish, see {sim_log}")
    print("check_reset_x: PASS")


if __name__ == "__main__":
    main()
