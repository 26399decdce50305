#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

from gate_netlist import MACRO_MODELS, CheckError, build_once, cell_models, clock_gate_models, run, write_netlist

RATIO_LIMIT = 0.15
RATIO_TARGET = 0.10
MIN_ANNOTATED = 0.95
WINDOW = "scripts/power_window.sv"
BUILD_LIMIT_S = 5400
RUN_LIMIT_S = 1800
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCOPE = ["power_top", "bench", "dut"]
RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("load_start_ns", "load_end_ns")}

POWER_TCL = """\
read_db {odb}
source {platform}/liberty_suppressions.tcl
{libraries}
read_sdc constraints/func.sdc
{parasitics}
foreach run {{{runs}}} {{
  read_saif -scope plumbago_eq_tb/dut {out}/$run.saif
  puts "ANNOTATION $run"
  report_activity_annotation
  puts "POWER $run"
  report_power -digits 6
}}
"""


def fail(message):
    print(f"check_idle_power: FAIL {message}")
    sys.exit(1)


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-0-9.eE+]+)", text, re.MULTILINE)}


def net_activity(path, scope, start_ns, end_ns):
    # the SAIF writer counts time at 0 from the start of the run rather than from $dumpvars, so the
    # duration is set to the window and time at 0 to what the window leaves; toggles start with the window
    text = path.read_text()
    scale = {"1ps": 1e3, "1ns": 1.0, "1fs": 1e6}
    unit = re.search(r"\(TIMESCALE (\w+)\)", text)
    if unit is None or unit.group(1) not in scale:
        raise CheckError(f"{path} has no known timescale")
    duration = round((end_ns - start_ns) * scale[unit.group(1)])

    nets = {}
    stack = []
    in_net = False
    entry = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)$")
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1])
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net and stack == scope:
            found = entry.match(line)
            if found:
                high, z_time, x_time, toggles = map(int, found.group(2, 3, 4, 5))
                nets[found.group(1).replace("\\", "")] = (high, z_time, x_time, toggles)
    if not nets:
        raise CheckError(f"{path} holds no nets under {'/'.join(scope)}")
    return duration, unit.group(1), nets


def write_pin_saif(path, netlist_text, duration, unit, nets):
    # the simulation flattens the cells, so each pin takes the activity of the net on it
    def activity(high, z_time, x_time, toggles):
        low = max(0, duration - high - z_time - x_time)
        return f"(T0 {low}) (T1 {high}) (TZ {z_time}) (TX {x_time}) (TC {toggles})"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {unit})", f"(DURATION {duration})", "(INSTANCE plumbago_eq_tb", "(INSTANCE dut", "(NET"]
    lines += [f"({name} {activity(*values)})" for name, values in nets.items()]
    lines.append(")")
    cells = 0
    pins = 0
    for cell, name, connections in INSTANCE.findall(netlist_text):
        if cell == "module":
            continue
        entries = []
        for pin, net in PIN.findall(connections):
            net = net.strip().lstrip("\\").strip()
            if net in nets:
                entries.append(f"({pin} {activity(*nets[net])})")
        if entries:
            cells += 1
            pins += len(entries)
            lines += [f"(INSTANCE {name.lstrip(chr(92))}", "(NET"] + entries + [")", ")"]
    lines += [")", ")", ")"]
    path.write_text("\n".join(lines) + "\n")
    return cells, pins


def power_rows(report):
    rows = {}
    for line in report.splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[fields[0]] = float(fields[4])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database whose netlist is simulated and whose power is reported")
    parser.add_argument("--spef", help="parasitics of that database; placement estimates without it")
    parser.add_argument("--fault", help="Tcl applied to the database before the netlist is written")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", default="build/checks/idle_power")
    # release 2.0 bounds the ratio at 10%, below the specification's 15%
    parser.add_argument("--target", type=float, default=RATIO_TARGET)
    args = parser.parse_args()

    odb = Path(args.odb)
    for path in (odb, Path(WINDOW), Path("design.json"), *map(Path, MACRO_MODELS)):
        if not path.is_file():
            fail(f"{path} does not exist")
    if args.spef and not Path(args.spef).is_file():
        fail(f"{args.spef} does not exist")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    core_period_ns = design["clocks"][0]["period_ns"]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = write_netlist(odb, out, args.fault)
        netlist_text = netlist.read_text()

        # gate-level bench with SAIF output
        sources = bench["files"] + [WINDOW, str(netlist), str(cell_models(out)),
                                    str(clock_gate_models(netlist_text, out))] + MACRO_MODELS
        started = time.time()
        print(f"check_idle_power: building the gate-level bench of {netlist}")
        build_once(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "power_top",
                    "--timescale", bench.get("timescale", "1ns/1ps"), "-j", "3", "--Mdir", str(out / "obj"),
                    "-CFLAGS", "-O0", "-o", "bench"], sources, out, BUILD_LIMIT_S)
        print(f"check_idle_power: build step took {time.time() - started:.0f} s")

        # each run once in full for its window and verdict, then again up to the end of the window
        windows = {}
        for name, (start_key, end_key) in RUNS.items():
            started = time.time()
            plusargs = [f"+test={name}", f"+period_ns={core_period_ns}"]
            text = run([str(out / "obj" / "bench")] + plusargs, out / f"{name}.log", RUN_LIMIT_S)
            lines = text.splitlines()
            if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
                raise CheckError(f"the gate-level {name} run did not pass, see {out / (name + '.log')}")
            found = figures(text)
            if start_key not in found or end_key not in found or found[end_key] <= found[start_key]:
                raise CheckError(f"the {name} run printed no window {start_key} to {end_key}")
            windows[name] = (found[start_key], found[end_key])
            raw = out / f"{name}_nets.saif"
            raw.unlink(missing_ok=True)
            run([str(out / "obj" / "bench")] + plusargs
                + [f"+power_start_ns={windows[name][0]}", f"+power_end_ns={windows[name][1]}",
                   f"+power_saif={raw}"], out / f"{name}_window.log", RUN_LIMIT_S)
            if not raw.is_file():
                raise CheckError(f"the {name} run wrote no {raw}")
            activity = net_activity(raw, SCOPE, *windows[name])
            cells, pins = write_pin_saif(out / f"{name}.saif", netlist_text, *activity)
            print(f"check_idle_power: {name} window {windows[name][0]:.1f} to {windows[name][1]:.1f} ns, "
                  f"simulated twice in {time.time() - started:.0f} s, {pins} pins of {cells} cells")

        # power of both windows on the database
        lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
        libraries = []
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            for flavour in ("RVT", "LVT", "SLVT"):
                found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{args.corner}_nldm_*.lib*"))
                if not found:
                    raise CheckError(f"no {group} {flavour} {args.corner} Liberty in {lib_dir}")
                libraries.append(found[0])
        libraries += [lib_dir / "fakeram_256x64.lib", lib_dir / "fakeram7_64x256.lib"]
        platform = lib_dir.parent.parent
        if args.spef:
            parasitics = f"read_spef {Path(args.spef).resolve()}"
        else:
            parasitics = (f"source {platform}/setRC.tcl\nset_wire_rc -clock -layer M5\n"
                          "estimate_parasitics -placement")
        script = out / "power.tcl"
        script.write_text(POWER_TCL.format(
            odb=odb.resolve(), platform=platform, libraries="\n".join(f"read_liberty {path}" for path in libraries),
            parasitics=parasitics, runs=" ".join(RUNS), out=out.resolve()))
        report = run(["openroad", "-exit", "-no_init", str(script)], out / "power.log", 1200)
    except CheckError as error:
        fail(str(error))

    # standard-cell power is the total without macros and pads
    results = {}
    for name in RUNS:
        section = re.search(rf"^ANNOTATION {name}$(.*?)^POWER {name}$(.*?)(?=^ANNOTATION |\Z)", report,
                            re.MULTILINE | re.DOTALL)
        if section is None:
            fail(f"no power report for the {name} run, see {out / 'power.log'}")
        annotated = re.search(r"^\s*saif\s+(\d+)\s*$", section.group(1), re.MULTILINE)
        unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", section.group(1), re.MULTILINE)
        rows = power_rows(section.group(2))
        if "Total" not in rows or annotated is None or unannotated is None:
            fail(f"the power report of the {name} run cannot be read, see {out / 'power.log'}")
        share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
        if share < MIN_ANNOTATED:
            fail(f"only {100 * share:.1f}% of the pins have activity from the {name} run")
        cells = rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0)
        results[name] = (cells, rows.get("Macro", 0.0), share)

    print(f"corner {args.corner}, parasitics {'from ' + args.spef if args.spef else 'estimated from placement'}")
    print("run        window (ns)            cells (mW)   SRAM (mW, estimate)   annotated")
    for name, (cells, macros, share) in results.items():
        start, end = windows[name]
        print(f"{name:9s}  {start:9.1f} {end:9.1f}  {1e3 * cells:11.3f}  {1e3 * macros:19.3f}   {100 * share:8.1f}%")
    if results["workload"][0] <= 0:
        fail("the workload run shows no standard-cell power")
    ratio = results["idle"][0] / results["workload"][0]
    print(f"idle to full load {100 * ratio:.1f}%, specification limit {100 * RATIO_LIMIT:.0f}%, "
          f"release target {100 * args.target:.0f}%")
    if ratio > RATIO_LIMIT:
        fail("the idle power is over its share of full load")
    if ratio > args.target:
        fail("the idle power is over its share of full load by the release target")
    print("check_idle_power: PASS")


if __name__ == "__main__":
    main()
