#!/usr/bin/env python3

import argparse
import collections
import csv
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

from check_idle_power import RUNS, figures
from gate_netlist import CLOCK_GATE, MACRO_MODELS, CheckError, build_once, run
from register_loads import ENABLED, PLAIN, YOSYS, Names, cell_path

BUILD_LIMIT_S = 3600
RUN_LIMIT_S = 1800
IDLE_TABLE = ".. list-table:: Gates open with no block in flight"
TOLERANCE = re.compile(r"within ([0-9.]+) percentage points")

# unit gates and their open share in the load window (B1.6)
UNIT_GATES = [
    (r"combine\.combine_gate", "B1.6 combine_gate", 1.0),
    (r"demapper\.demapper_gate", "B1.6 demapper_gate", 1.0),
    (r"read_mapper\.mapper_gate", "B1.6 mapper_gate", 1.0),
    (r"llr_if\.mapper\.mapper_gate", "B1.6 llr_if.mapper_gate", 0.1347),
    (r"lane\[\d+\]\.unit\.lane_gate", "B1.6 lane gates", 1.0),
    (r"bank_gate", "B1.6 bank_gate", 1.0),
]

# lane clock edges of the workload run (B1.13, B1.14), counted over the whole run because the breakdown
# has no window figures for them; the coefficient loads after every read that step 2 keeps, the operands
# also skip the products that neither sum takes
LANE_EDGES = 69484
NO_STEP = 148
ZERO_MEAN = 9432
TAKEN_BY_NEITHER = 1
LANE_GATES = [
    (r"lane\[\d+\]\.unit\.coef_gate", "B1.13, B1.14 used reads", LANE_EDGES - NO_STEP - ZERO_MEAN),
    (r"lane\[\d+\]\.unit\.operand_gate", "B1.13, B1.14 used products",
     LANE_EDGES - NO_STEP - ZERO_MEAN - TAKEN_BY_NEITHER),
]

# gates whose enable is not their own group's load in release 1.1: restore_mean had no enable and loads one
# stage after G060, and a prior count gate leaves out the clears of a count that is already 0, so it opens
# once for each prior of its slot, as the slot's variance sum loads
STAND_INS = {
    "combine.restore_gate": ("G060", "G060 one stage later"),
    "llr_if.counter[0].count_gate": ("G057", "G057 priors of slot 0"),
    "llr_if.counter[1].count_gate": ("G058", "G058 priors of slot 1"),
}


def fail(message):
    print(f"check_gate_activity: FAIL {message}")
    sys.exit(1)


def bit_keys(names, every=None):
    # array bits as (register, flat index), since release 2.0 packs arrays that release 1.1 kept apart;
    # an element's width is taken from every bit of the same register in the design
    parsed = []
    widths = collections.Counter()
    for name in names:
        found = re.fullmatch(r"(.*?)((?:\[\d+\])*)", name)
        parsed.append((found.group(1), [int(index) for index in re.findall(r"\d+", found.group(2))]))
    for name in every or names:
        found = re.fullmatch(r"(.*?)\[\d+\]\[(\d+)\]", name)
        if found:
            widths[found.group(1)] = max(widths[found.group(1)], int(found.group(2)) + 1)
    keys = []
    for base, indices in parsed:
        if len(indices) == 2:
            keys.append((base, indices[0] * widths[base] + indices[1]))
        elif len(indices) == 1:
            keys.append((base, indices[0]))
        else:
            keys.append((base, None))
    return keys


def expand(registers):
    # the table's register field as single bit names
    bits = []
    for item in registers.split():
        found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", item)
        if found:
            bits += [f"{found.group(1)}[{index}]" for index in range(int(found.group(3)), int(found.group(2)) + 1)]
        else:
            bits.append(item)
    return bits


def read_groups(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
        groups = {row["group"]: row for row in csv.DictReader(lines)}
        names = []
        owners = []
        for group, row in groups.items():
            row["load_window_share"] = float(row["load_window_share"])
            for bit in expand(row["registers"]):
                names.append(bit)
                owners.append(group)
        core_cycles = {int(row["workload_cycles"]) for row in groups.values() if row["clock"] == "core_clk"}
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"{path} cannot be read: {error!r}")
    if len(core_cycles) != 1:
        raise CheckError(f"{path} gives {len(core_cycles)} different core_clk cycle counts for the workload run")
    return groups, dict(zip(bit_keys(names), owners)), core_cycles.pop()


def read_specification(path):
    # the idle table and the load tolerance, both under Register clock gates
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    start = text.find(IDLE_TABLE)
    if start < 0:
        raise CheckError(f"{path} has no table '{IDLE_TABLE[len('.. list-table:: '):]}'")
    gates = []
    end = len(text)
    for line in text[start:].splitlines()[1:]:
        if line and not line.startswith(" "):
            end = text.index(line, start)
            break
        found = re.match(r"^\s+\* - ``([^`]+)``", line)
        if found:
            gates.append(found.group(1))
    if not gates:
        raise CheckError(f"the table '{IDLE_TABLE[len('.. list-table:: '):]}' in {path} names no gate")

    section_end = re.compile(r"^\S.*\n[-=~]{4,}$", re.MULTILINE).search(text, end)
    section = " ".join(text[end:section_end.start() if section_end else len(text)].split())
    tolerances = TOLERANCE.findall(section)
    if len(tolerances) != 1:
        raise CheckError(f"{path} states {len(tolerances)} load tolerances after the idle table, not one")
    return gates, float(tolerances[0]) / 100


def find_gates(design):
    module = design["modules"]["plumbago_eq"]
    names = Names(module)
    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"].startswith("ICG"):
            connections = cell["connections"]
            name = re.sub(r"\.gate$", "", cell_name.lstrip("\\"))
            gates[connections["GCLK"][0]] = {"name": name, "clock": names.expression(connections["CLK"][0]),
                                             "gclk": names.expression(connections["GCLK"][0]), "bits": []}
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ENABLED or cell["type"] in PLAIN:
            gate = gates.get(cell["connections"]["CLK"][0])
            if gate is not None:
                path = cell_path(cell_name)
                gate["bits"] += [names.public(bit, path) or names.expression(bit) for bit in cell["connections"]["Q"]]
    return sorted(gates.values(), key=lambda gate: gate["name"])


def write_simulation(out, gates):
    clocks = {}
    added = []
    for index, gate in enumerate(gates):
        gate["clock_index"] = clocks.setdefault(gate["clock"], len(clocks))
        added.append(f"  wire activity_gclk_{index} = {gate['gclk']};")
    for expression, index in clocks.items():
        added.append(f"  wire activity_clock_{index} = {expression};")

    text = (out / "registers_raw.v").read_text()
    top = text.index("module plumbago_eq(")
    end = text.index("endmodule", top)
    (out / "registers_sim.v").write_text(text[:end] + "\n".join(added) + "\n" + text[end:])

    monitor = ["`timescale 1ns/1ps", "", "module activity_top;", "", "  plumbago_eq_tb bench ();", "",
               "  real window_start;", "  real window_end;", "  bit  windowed;",
               f"  longint opened [{len(gates)}][2];", f"  longint edges [{len(clocks)}][2];", "",
               "  initial begin",
               '    windowed = $value$plusargs("window_start_ns=%f", window_start) &&',
               '               $value$plusargs("window_end_ns=%f", window_end);', "  end", "",
               "  function automatic int in_window();",
               "    return windowed && $realtime >= window_start && $realtime < window_end;",
               "  endfunction", ""]
    for index in range(len(clocks)):
        monitor += [f"  always @(posedge bench.dut.activity_clock_{index}) begin",
                    f"    edges[{index}][0] += 1;", f"    edges[{index}][1] += in_window();", "  end", ""]
    for index in range(len(gates)):
        monitor += [f"  always @(posedge bench.dut.activity_gclk_{index}) begin",
                    f"    opened[{index}][0] += 1;", f"    opened[{index}][1] += in_window();", "  end", ""]
    monitor += ["  final begin",
                f"    for (int i = 0; i < {len(gates)}; i++)",
                '      $display("OPENED %0d %0d %0d", i, opened[i][0], opened[i][1]);',
                f"    for (int i = 0; i < {len(clocks)}; i++)",
                '      $display("EDGES %0d %0d %0d", i, edges[i][0], edges[i][1]);',
                "  end", "", "endmodule", ""]
    (out / "activity_top.sv").write_text("\n".join(monitor))
    return len(clocks)


def counts(text, kind):
    return {int(fields[0]): [int(value) for value in fields[1:]]
            for fields in (line.split()[1:] for line in text.splitlines() if line.startswith(kind + " "))}


def simulate(out, name, period_ns):
    start_key, end_key = RUNS[name]
    bench = [str(out / "obj" / "bench"), f"+test={name}", f"+period_ns={period_ns}"]
    first = run(bench, out / f"{name}_first.log", RUN_LIMIT_S)
    found = figures(first)
    if "BENCH PASS" not in first.splitlines() or start_key not in found or end_key not in found:
        raise CheckError(f"the RTL {name} run did not pass or printed no window, see {out / (name + '_first.log')}")
    window = (found[start_key], found[end_key])
    if window[1] <= window[0]:
        raise CheckError(f"the {name} run gave an empty window {window[0]} to {window[1]} ns")

    text = run(bench + [f"+window_start_ns={window[0]}", f"+window_end_ns={window[1]}"], out / f"{name}.log",
               RUN_LIMIT_S)
    found = figures(text)
    if "BENCH PASS" not in text.splitlines() or (found.get(start_key), found.get(end_key)) != window:
        raise CheckError(f"the second RTL {name} run did not pass or moved its window, see {out / (name + '.log')}")
    return {"window": window, "opened": counts(text, "OPENED"), "edges": counts(text, "EDGES")}


def references(gates, groups, owners, core_cycles):
    # a reference is (label, lowest share, highest share, span), the span being the load window or the whole run
    every = [bit for gate in gates for bit in gate["bits"]]
    for gate in gates:
        gate["reference"] = None
        for pattern, label, share in UNIT_GATES:
            if re.fullmatch(pattern, gate["name"]):
                gate["reference"] = (label, share, share, "window")
        for pattern, label, edges in LANE_GATES:
            if re.fullmatch(pattern, gate["name"]):
                gate["reference"] = (label, edges / core_cycles, edges / core_cycles, "run")
        if gate["name"] in STAND_INS:
            group, label = STAND_INS[gate["name"]]
            share = groups[group]["load_window_share"]
            gate["reference"] = (label, share, share, "window")

        matched = collections.Counter()
        gate["new_bits"] = 0
        for key in bit_keys(gate["bits"], every):
            if key in owners:
                matched[owners[key]] += 1
            else:
                gate["new_bits"] += 1
        gate["groups"] = sorted(matched)
        if gate["reference"] is None and matched:
            shares = [groups[group]["load_window_share"] for group in gate["groups"]]
            label = gate["groups"][0] if len(shares) == 1 else f"{gate['groups'][0]} to {gate['groups'][-1]}"
            # several groups load at least as often as the busiest and at most as often as all together
            gate["reference"] = (label, max(shares), min(1.0, sum(shares)), "window")


def percent(value):
    return f"{100 * value:.2f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[],
                        help="a module file that stands in for the RTL file of the same name")
    parser.add_argument("--loads", default="runs/b1_register_loads.csv")
    parser.add_argument("--out", default="build/activity/gates")
    args = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    try:
        design = json.loads(Path("design.json").read_text())
        sources = list(design["files"])
        period_ns = design["clocks"][0]["period_ns"]
        specification = design["spec"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"design.json cannot be read: {error}")
    for replacement in args.replace:
        matches = [index for index, path in enumerate(sources) if Path(path).name == Path(replacement).name]
        if not matches or not Path(replacement).is_file():
            fail(f"{replacement} replaces no RTL file")
        sources[matches[0]] = replacement
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        idle_list, tolerance = read_specification(specification)
        groups, owners, core_cycles = read_groups(args.loads)
        missing = sorted(group for group, _ in STAND_INS.values() if group not in groups)
        if missing:
            raise CheckError(f"{args.loads} has no group {', '.join(missing)}")

        # flat RTL with every clock gate kept as a cell
        started = time.time()
        script = out / "registers.ys"
        script.write_text(YOSYS.format(clock_gate=CLOCK_GATE, macros=" ".join(MACRO_MODELS),
                                       sources=" ".join(sources), out=out))
        run(["yosys", "-q", "-l", str(out / "registers.log"), "-s", str(script)], out / "yosys.log", 1800,
            env=dict(os.environ, TMPDIR="/tmp"))
        gates = find_gates(json.loads((out / "registers.json").read_text()))
        if not gates:
            raise CheckError("the RTL holds no eq_clock_gate")
        clocks = write_simulation(out, gates)
        print(f"check_gate_activity: {len(gates)} clock gates in the RTL, elaborated in {time.time() - started:.0f} s")

        # bench with a counter on every gate
        started = time.time()
        build_once(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-Wno-MULTIDRIVEN", "--top-module", "activity_top", "--timescale",
                    design["bench"].get("timescale", "1ns/1ps"), "-j", "3", "--Mdir", str(out / "obj"),
                    "-CFLAGS", "-O0", "-o", "bench"],
                   design["bench"]["files"] + [str(out / "activity_top.sv"), str(out / "registers_sim.v"),
                                               CLOCK_GATE] + MACRO_MODELS, out, BUILD_LIMIT_S)
        print(f"check_gate_activity: build step took {time.time() - started:.0f} s")

        results = {}
        for name in RUNS:
            started = time.time()
            results[name] = simulate(out, name, period_ns)
            start, end = results[name]["window"]
            print(f"check_gate_activity: {name} window {start:.1f} to {end:.1f} ns, simulated twice in "
                  f"{time.time() - started:.0f} s")
            if sorted(results[name]["opened"]) != list(range(len(gates))):
                raise CheckError(f"the {name} run reported {len(results[name]['opened'])} of {len(gates)} gates")
            if sorted(results[name]["edges"]) != list(range(clocks)):
                raise CheckError(f"the {name} run reported {len(results[name]['edges'])} of {clocks} clocks")
            if any(window == 0 for _, window in results[name]["edges"].values()):
                raise CheckError(f"a clock has no edge in the {name} window")
    except CheckError as error:
        fail(str(error))

    references(gates, groups, owners, core_cycles)
    failures = []
    gate_names = {gate["name"] for gate in gates}
    for name in idle_list:
        if name not in gate_names:
            failures.append(f"{name} is named in the specification's idle list but is no gate of the RTL")

    print()
    print(f"{'gate':40s} {'clock':10s} {'bits':>5s} {'idle run':>9s} {'idle window':>11s} {'workload':>9s} "
          f"{'load window':>11s}  {'reference':44s} {'off':>6s}  verdict")
    for index, gate in enumerate(gates):
        idle = results["idle"]
        load = results["workload"]
        clock = gate["clock_index"]
        idle_share = idle["opened"][index][0] / idle["edges"][clock][0]
        idle_edges = idle["opened"][index][1]
        load_share = load["opened"][index][0] / load["edges"][clock][0]
        window_share = load["opened"][index][1] / load["edges"][clock][1]

        verdicts = []
        if idle_edges and gate["name"] not in idle_list:
            verdicts.append("idle")
            failures.append(f"{gate['name']} opens in {idle_edges} cycles of the idle window and is not named in "
                            "the specification")
        if not idle_edges and gate["name"] in idle_list:
            verdicts.append("idle list")
            failures.append(f"{gate['name']} is named in the specification's idle list but stays closed through "
                            "the idle window")
        if gate["reference"] is None:
            verdicts.append("no reference")
            failures.append(f"{gate['name']} matches no group of {args.loads} and has no reference")
            reference = "none"
            offset = ""
        else:
            label, low, high, span = gate["reference"]
            share = percent(low) if low == high else f"{percent(low)} to {percent(high)}"
            measured = window_share if span == "window" else load_share
            reference = f"{label} {share}" + (" (run)" if span == "run" else "")
            offset = f"{100 * max(low - measured, measured - high, 0):.3f}"
            if not low - tolerance <= measured <= high + tolerance:
                verdicts.append("load")
                failures.append(f"{gate['name']} is open in {percent(measured)} of the "
                                f"{'load window' if span == 'window' else 'whole workload run'} against {share} "
                                f"({label}) within {100 * tolerance:.2f} points")
        verdict = "FAIL " + ", ".join(verdicts) if verdicts else "pass"
        print(f"{gate['name']:40s} {gate['clock']:10s} {len(gate['bits']):5d} {percent(idle_share):>9s} "
              f"{idle_edges:11d} {percent(load_share):>9s} {percent(window_share):>11s}  {reference:44s} {offset:>6s}  {verdict}")

    print()
    print(f"idle list from {specification}: {', '.join(idle_list)}")
    print(f"load tolerance from {specification}: {100 * tolerance:.2f} points (off), against the load window "
          f"({load['edges'][0][1]} core_clk cycles) or, marked (run), the whole workload run ({core_cycles})")
    new_bits = [f"{gate['name']} {gate['new_bits']}" for gate in gates if gate["groups"] and gate["new_bits"]]
    if new_bits:
        print(f"bits in no release 1.1 group, beside the matched ones: {', '.join(new_bits)}")
    for failure in failures:
        print(f"check_gate_activity: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_gate_activity: PASS, {len(gates)} gates")


if __name__ == "__main__":
    main()
