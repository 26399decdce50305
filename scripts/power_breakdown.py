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

from check_idle_power import MIN_ANNOTATED, RUNS, SCOPE, WINDOW, figures, net_activity, power_rows, write_pin_saif
from gate_netlist import MACRO_MODELS, CheckError, build_once, cell_models, clock_gate_models, run, write_netlist

BUILD_LIMIT_S = 5400
RUN_LIMIT_S = 1800
PHYSICAL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\s*$", re.MULTILINE)
GROUPS = ["clock network", "registers", "combinational", "macros"]
COMPONENTS = ["internal", "switching", "leakage"]
UNITS = ["lanes", "combine", "soft mappers", "demapper", "sequencer", "sample interface", "LLR interface",
         "AHB register file", "core configuration", "clock tree", "other"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
RECONCILE_TOLERANCE = 0.002


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def liberty_files(corner):
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in FLAVOURS.values():
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavour} {corner} Liberty in {lib_dir}")
            files.append(found[0])
    return files + [lib_dir / "fakeram_256x64.lib", lib_dir / "fakeram7_64x256.lib"]


def simulation_netlist(odb, netlist, out):
    if netlist is None:
        return write_netlist(odb, out)
    # fill, decap and taps have no function and no model, so they are dropped as the written netlist drops them
    path = out / "netlist.v"
    path.write_text(PHYSICAL.sub("", Path(netlist).read_text()))
    return path


def simulate(netlist, out, period_ns):
    design = json.loads(Path("design.json").read_text())
    netlist_text = netlist.read_text()
    sources = design["bench"]["files"] + [WINDOW, str(netlist), str(cell_models(out)),
                                          str(clock_gate_models(netlist_text, out))] + MACRO_MODELS
    started = time.time()
    build_once(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal",
                "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "power_top",
                "--timescale", design["bench"].get("timescale", "1ns/1ps"), "-j", "3", "--Mdir", str(out / "obj"),
                "-CFLAGS", "-O0", "-o", "bench"], sources, out, BUILD_LIMIT_S)
    print(f"power_breakdown: gate-level bench ready after {time.time() - started:.0f} s")

    # each run once in full for its window, then once per activity file
    windows = {}
    for name, (start_key, end_key) in RUNS.items():
        plusargs = [f"+test={name}", f"+period_ns={period_ns}"]
        text = run([str(out / "obj" / "bench")] + plusargs, out / f"{name}.log", RUN_LIMIT_S)
        if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
            raise CheckError(f"the gate-level {name} run did not pass, see {out / (name + '.log')}")
        found = figures(text)
        end = re.search(r"^POWER END ([0-9.]+)$", text, re.MULTILINE)
        if start_key not in found or end_key not in found or end is None:
            raise CheckError(f"the {name} run printed no window or end time")
        windows[f"{name}_window"] = (name, found[start_key], found[end_key])
        windows[f"{name}_run"] = (name, 0.0, float(end.group(1)))

    for label, (name, start, end) in windows.items():
        started = time.time()
        raw = out / f"{label}_nets.saif"
        raw.unlink(missing_ok=True)
        run([str(out / "obj" / "bench"), f"+test={name}", f"+period_ns={period_ns}", f"+power_start_ns={start}",
             f"+power_end_ns={end + 1.0}", f"+power_saif={raw}"], out / f"{label}_saif.log", RUN_LIMIT_S)
        if not raw.is_file():
            raise CheckError(f"the {name} run wrote no {raw}")
        activity = net_activity(raw, SCOPE, start, end)
        cells, pins = write_pin_saif(out / f"{label}.saif", netlist_text, *activity)
        print(f"power_breakdown: {label} {start:.1f} to {end:.1f} ns, {pins} pins of {cells} cells "
              f"in {time.time() - started:.0f} s")
    return windows


def instance_power(odb, spef, out, corner, labels):
    environment = dict(os.environ, BREAKDOWN_ODB=str(Path(odb).resolve()),
                       BREAKDOWN_SPEF=str(Path(spef).resolve()) if spef else "",
                       BREAKDOWN_LIBS=" ".join(str(path) for path in liberty_files(corner)),
                       BREAKDOWN_RUNS=" ".join(labels), BREAKDOWN_OUT=str(out.resolve()))
    report = run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/power_instances.tcl"],
                 out / "power.log", 3600, env=environment)
    totals = {}
    for label in labels:
        section = re.search(rf"^ANNOTATION {label}$(.*?)^POWER {label}$(.*?)(?=^ANNOTATION |\Z)", report,
                            re.MULTILINE | re.DOTALL)
        if section is None:
            raise CheckError(f"no power report for {label}, see {out / 'power.log'}")
        annotated = re.search(r"^\s*saif\s+(\d+)\s*$", section.group(1), re.MULTILINE)
        unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", section.group(1), re.MULTILINE)
        totals[label] = {"rows": power_rows(section.group(2)),
                         "annotated": int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))}
    return totals


def read_power(path):
    table = {}
    with open(path) as source:
        reader = csv.reader(source, delimiter="\t")
        next(reader)
        for name, cell, internal, switching, leakage, total in reader:
            table[name] = (cell, float(internal), float(switching), float(leakage))
    return table


def read_cells(path):
    with open(path) as source:
        return {row["instance"]: row for row in csv.DictReader(source, delimiter="\t")}


def aggregate(power, cells):
    # watts by group, unit, flavour and gate; instances that the classification does not know count as other
    zero = [0.0, 0.0, 0.0]
    figures = {"group": collections.defaultdict(lambda: list(zero)), "unit": collections.defaultdict(lambda: list(zero)),
               "unit_group": collections.defaultdict(float), "leakage": collections.defaultdict(float),
               "flavour_cells": collections.Counter(), "gate": collections.defaultdict(float),
               "clock": collections.defaultdict(float), "unit_flavour": collections.defaultdict(float),
               "gate_registers": collections.defaultdict(collections.Counter),
               "ungated": collections.defaultdict(lambda: [0, 0.0]), "unknown": 0}
    for name, (cell, internal, switching, leakage) in power.items():
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        row = cells.get(name)
        if row is None:
            figures["unknown"] += 1
            row = {"group": "combinational", "unit": "other", "flavour": FLAVOURS.get(cell.rsplit("_", 1)[-1], "RVT"),
                   "gate": "", "domain": ""}
        values = (internal, switching, leakage)
        group = row["group"]
        for index, value in enumerate(values):
            figures["group"][group][index] += value
            if group != "macros":
                figures["unit"][row["unit"]][index] += value
        total = sum(values)
        if group != "macros":
            figures["unit_group"][f"{row['unit']}/{group}"] += total
        flavour = FLAVOURS.get(row["flavour"], row["flavour"])
        figures["leakage"][flavour] += leakage
        figures["unit_flavour"][f"{row['unit']}/{flavour}"] += leakage
        figures["flavour_cells"][flavour] += 1
        if group in ("registers", "clock network") and row["gate"]:
            figures["gate"][row["gate"]] += total
        if group == "clock network":
            if cell.startswith("ICG"):
                part = "gates"
            elif row["gate"]:
                part = "below a gate"
            else:
                part = "leaves of ungated registers" if row.get("leaf") == "1" else "trunk above the gates"
            figures["clock"][part] += total
        if group == "registers" and not cell.startswith("ICG"):
            if row["gate"]:
                figures["gate_registers"][row["gate"]][row["unit"]] += 1
            else:
                key = f"{row['unit']}/{row['domain']}"
                figures["ungated"][key][0] += 1
                figures["ungated"][key][1] += total
    return {key: dict(value) if isinstance(value, dict) else value for key, value in figures.items()}


def gate_shares(out, windows, gates):
    # a gate is open in a cycle in which its output clock rises, so edges are half its output toggles
    shares = {}
    for label, (name, start, end) in windows.items():
        _, _, nets = net_activity(out / f"{label}_nets.saif", SCOPE, start, end)
        core = nets["core_clk"][3] / 2
        shares[label] = {"core_cycles": core}
        for gate in gates:
            net = gate["gated_net"].replace("\\", "")
            shares[label][gate["gate"]] = nets[net][3] / 2 / core if net in nets else None
    return shares


def base_name(name):
    return re.sub(r"(\[[0-9:]+\])+$", "", re.sub(r"\$.*$", "", name))


def group_power(loads, power, cells):
    # a group takes the power of the flops of each of its registers in proportion to its bits, because
    # synthesis renames array bits and drops some of them
    measured = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage) in power.items():
        row = cells.get(name)
        if row is not None and row["group"] == "registers" and not cell.startswith("ICG"):
            measured[base_name(name)] += internal + switching + leakage
    bits = collections.Counter()
    members = []
    for group in loads["groups"]:
        counts = collections.Counter()
        for register in group["registers"].split():
            found = re.fullmatch(r"(.*?)\[(\d+):(\d+)\]", register)
            width = int(found.group(2)) - int(found.group(3)) + 1 if found else 1
            counts[base_name(register)] += width
        members.append(counts)
        bits.update(counts)
    bits.update(loads["plain_bits"])
    # a group none of whose registers is found under its RTL name in the netlist has no figure
    return [sum(measured[base] * count / bits[base] for base, count in counts.items() if base in measured)
            if any(base in measured for base in counts) else None for counts in members]


def load_tables(loads, results_power, cells):
    # register groups with their power and the saving of a gate that opens only when the group loads
    runs = loads["runs"]
    edges = {name: {int(key): value for key, value in run["edges"].items()} for name, run in runs.items()}
    clocks = {int(key): value for key, value in loads["clocks"].items()}
    powers = {label: group_power(loads, power, cells) for label, power in results_power.items()}
    rows = []
    for index, group in enumerate(loads["groups"]):
        domain = 1 if group["domain"] == "fabric_clk" else 0
        row = {"group": f"G{index + 1:03d}", "unit": group["unit"], "registers": group["registers"],
               "width": group["width"], "clock": clocks[group["clock_index"]].strip("\\ ")}
        for name, (label, window) in (("workload", ("workload_run", 0)), ("load window", ("workload_window", 1)),
                                      ("idle window", ("idle_window", 1))):
            run = runs["workload" if name != "idle window" else "idle"]
            loaded = run["loads"][str(index)][window]
            clock_edges = edges["workload" if name != "idle window" else "idle"][group["clock_index"]][window]
            cycles = edges["workload" if name != "idle window" else "idle"][domain][window]
            row[f"{name} share"] = loaded / cycles if cycles else None
            row[f"{name} open"] = clock_edges / cycles if cycles else None
            if label in powers and powers[label][index] is not None:
                watts = powers[label][index]
                row[f"{name} power"] = watts
                row[f"{name} saving"] = watts * (1 - loaded / clock_edges) if clock_edges else watts
        rows.append(row)
    return rows


def percent(value):
    return "" if value is None else f"{100 * value:.2f}%"


def report_loads(groups, loads):
    text = []
    header = ["group", "unit", "width", "registers", "clock", "workload open", "workload load", "load window load",
              "idle window load", "workload power", "saving"]
    rows = [[row["group"], row["unit"], row["width"], row["registers"], row["clock"], percent(row["workload open"]),
             percent(row["workload share"]), percent(row["load window share"]), percent(row["idle window share"]),
             milliwatts(row["workload power"]) if "workload power" in row else "not matched",
             milliwatts(row["workload saving"]) if "workload saving" in row else "not matched"]
            for row in sorted(groups, key=lambda row: (-row["width"], row["group"]))]
    text.append(table(header, rows))

    # accesses by macro, per received vector of each run
    header = ["macro", "run", "vectors", "reads", "writes", "clocked, no access", "reads/vector", "writes/vector",
              "idle edges/vector"]
    rows = []
    for index, macro in enumerate(loads["macros"]):
        for name in ("workload", "idle"):
            run = loads["runs"][name]
            reads, writes, idle = run["accesses"][str(index)][:3]
            vectors = run["vectors"][0]
            rows.append([macro["instance"].replace(".macro", ""), name, vectors, reads, writes, idle,
                         f"{reads / vectors:.2f}", f"{writes / vectors:.2f}", f"{idle / vectors:.2f}"])
    text.append(table(header, rows))

    header = ["lane cycles", "run", "count", "share of lane clock edges"]
    rows = []
    lanes = loads["lanes"]
    for name in ("workload", "idle"):
        run = loads["runs"][name]
        for index, (label, clock) in enumerate(lanes):
            if not label.startswith("lane[0]"):
                continue
            edges = run["edges"][str(clock)][0]
            count = run["discards"][str(index)][0]
            rows.append([label, name, count, percent(count / edges if edges else None)])
    text.append(table(header, rows))
    return "\n".join(text)


def reconcile(breakdown):
    # the sums by group must give back the tool's own report of each run, and of sign-off where it was read
    rows = {"clock network": "Clock", "registers": "Sequential", "combinational": "Combinational", "macros": "Macro"}
    misses = []
    references = {label: total["rows"] for label, total in breakdown["totals"].items()}
    if "signoff_figures" in breakdown:
        figures = breakdown["signoff_figures"]
        references["signoff"] = {"Clock": figures["clock_power_mw"] / 1e3, "Sequential": figures["sequential_power_mw"] / 1e3,
                                 "Combinational": figures["combinational_power_mw"] / 1e3}
    for label, total in breakdown["totals"].items():
        if total["annotated"] < MIN_ANNOTATED:
            misses.append(f"{label} has activity on only {100 * total['annotated']:.1f}% of the pins")
    for label, reference in references.items():
        for group, row in rows.items():
            if row not in reference:
                continue
            summed = sum(breakdown["results"][label]["group"].get(group, [0.0, 0.0, 0.0]))
            if abs(summed - reference[row]) > RECONCILE_TOLERANCE * max(abs(reference[row]), 1e-6):
                misses.append(f"{label} {group} sums to {1e3 * summed:.3f} mW against {1e3 * reference[row]:.3f} mW")
    return misses


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def report(results, shares, gates):
    labels = list(results)
    text = []
    header = ["group"] + [f"{label} {component}" for label in labels for component in ("int", "sw", "leak", "total")]
    rows = []
    for group in GROUPS:
        row = [group]
        for label in labels:
            values = results[label]["group"].get(group, [0.0, 0.0, 0.0])
            row += [milliwatts(value) for value in values] + [milliwatts(sum(values))]
        rows.append(row)
    for title, members in (("cells", GROUPS[:3]), ("all", GROUPS)):
        row = [title]
        for label in labels:
            values = [sum(results[label]["group"].get(group, [0.0] * 3)[index] for group in members) for index in range(3)]
            row += [milliwatts(value) for value in values] + [milliwatts(sum(values))]
        rows.append(row)
    text.append(table(header, rows))

    header = ["unit"] + [f"{label} {part}" for label in labels for part in ("clock", "reg", "comb", "total")]
    rows = []
    for unit in UNITS:
        row = [unit]
        for label in labels:
            split = results[label]["unit_group"]
            row += [milliwatts(split.get(f"{unit}/{group}", 0.0)) for group in GROUPS[:3]]
            row.append(milliwatts(sum(results[label]["unit"].get(unit, [0.0] * 3))))
        rows.append(row)
    text.append(table(header, rows))

    header = ["flavour", "cells"] + [f"{label} leakage" for label in labels]
    rows = [[flavour, results[labels[0]]["flavour_cells"].get(flavour, 0)]
            + [milliwatts(results[label]["leakage"].get(flavour, 0.0)) for label in labels]
            for flavour in ("RVT", "LVT", "SLVT", "macro")]
    text.append(table(header, rows))

    header = ["unit"] + [f"{label} {flavour}" for label in labels for flavour in ("RVT", "LVT", "SLVT")]
    rows = [[unit] + [milliwatts(results[label]["unit_flavour"].get(f"{unit}/{flavour}", 0.0)) for label in labels
                      for flavour in ("RVT", "LVT", "SLVT")] for unit in UNITS]
    text.append(table(header, rows))

    header = ["gate", "registers behind"] + [f"{label} open" for label in shares] + [f"{label} power" for label in labels]
    rows = []
    for gate in gates:
        behind = results[labels[0]]["gate_registers"].get(gate["gate"], {})
        rows.append([gate["gate"], " ".join(f"{unit} {count}" for unit, count in sorted(behind.items()))]
                    + [f"{100 * shares[label][gate['gate']]:.2f}%" if shares[label][gate["gate"]] is not None else "not found"
                       for label in shares]
                    + [milliwatts(results[label]["gate"].get(gate["gate"], 0.0)) for label in labels])
    text.append(table(header, rows))

    header = ["clock network"] + [f"{label} power" for label in labels]
    rows = [[part] + [milliwatts(results[label]["clock"].get(part, 0.0)) for label in labels]
            for part in ("trunk above the gates", "leaves of ungated registers", "gates", "below a gate")]
    text.append(table(header, rows))

    header = ["unit", "domain", "registers"] + [f"{label} power" for label in labels]
    rows = []
    for key in sorted(results[labels[0]]["ungated"]):
        unit, domain = key.split("/")
        rows.append([unit, domain, results[labels[0]]["ungated"][key][0]]
                    + [milliwatts(results[label]["ungated"].get(key, [0, 0.0])[1]) for label in labels])
    text.append(table(header, rows))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", help="placed or routed database")
    parser.add_argument("--spef", help="parasitics of that database at the corner; placement estimates without it")
    parser.add_argument("--netlist", help="netlist of that database for the gate-level bench; written from it without")
    parser.add_argument("--signoff-instances", help="per-instance power table of a sign-off power run, summed beside")
    parser.add_argument("--loads", help="register load and SRAM access table from register_loads.py")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", default="build/breakdown")
    parser.add_argument("--signoff-report", help="report.json of that sign-off run, for its group figures")
    parser.add_argument("--reuse", action="store_true", help="take the activity and power tables already in --out")
    parser.add_argument("--reconcile", help="only hold a written breakdown.json to the reports it came from")
    args = parser.parse_args()

    if args.reconcile:
        misses = reconcile(json.loads(Path(args.reconcile).read_text()))
        for miss in misses:
            print(f"power_breakdown: {miss}")
        if misses:
            fail(f"{len(misses)} figures differ from the power reports (sums by more than {100 * RECONCILE_TOLERANCE:.1f}%)")
        print("power_breakdown: every group sum agrees with its power report")
        return

    if args.odb is None:
        fail("a database is needed")
    for path in (args.odb, args.spef, args.netlist, args.signoff_instances, args.signoff_report, args.loads):
        if path and not Path(path).is_file():
            fail(f"{path} does not exist")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    period_ns = json.loads(Path("design.json").read_text())["clocks"][0]["period_ns"]

    try:
        if args.reuse and (out / "summary.json").is_file():
            summary = json.loads((out / "summary.json").read_text())
        else:
            netlist = simulation_netlist(args.odb, args.netlist, out)
            windows = simulate(netlist, out, period_ns)
            totals = instance_power(args.odb, args.spef, out, args.corner, list(windows))
            summary = {"windows": windows, "totals": totals}
            (out / "summary.json").write_text(json.dumps(summary, indent=1))
        run(["openroad", "-python", "-exit", "-no_init", "-threads", "1", "scripts/power_cells.py",
             str(Path(args.odb).resolve()), str(out / "cells.tsv")], out / "cells.log", 1200)
        cells = read_cells(out / "cells.tsv")
        with open(out / "cells_gates.tsv") as source:
            gates = list(csv.DictReader(source, delimiter="\t"))
        windows = summary["windows"]
        shares = gate_shares(out, windows, gates)
    except CheckError as error:
        fail(str(error))

    tables = {label: read_power(out / f"power_{label}.tsv") for label in windows}
    results = {label: aggregate(power, cells) for label, power in tables.items()}
    if args.signoff_instances:
        results["signoff"] = aggregate(read_power(args.signoff_instances), cells)
    groups = load_tables(json.loads(Path(args.loads).read_text()), tables, cells) if args.loads else []
    for label, result in results.items():
        if result["unknown"]:
            print(f"power_breakdown: {result['unknown']} instances of {label} are not in the classification")
    parasitics = str(Path(args.spef).resolve()) if args.spef else "estimated from placement"
    breakdown = {"database": str(Path(args.odb).resolve()), "spef": parasitics,
                 "windows": windows, "totals": summary["totals"], "results": results, "gate_shares": shares, "groups": groups}
    if args.signoff_report:
        breakdown["signoff_figures"] = json.loads(Path(args.signoff_report).read_text())["figures"]
    (out / "breakdown.json").write_text(json.dumps(breakdown, indent=1))
    text = f"Parasitics: {parasitics}.\n\n" + report(results, shares, gates)
    if args.loads:
        text += "\n" + report_loads(groups, json.loads(Path(args.loads).read_text()))
    (out / "tables.rst").write_text(text)
    print(text)
    misses = reconcile(breakdown)
    for miss in misses:
        print(f"power_breakdown: {miss}")
    if misses:
        fail(f"{len(misses)} figures differ from the power reports (sums by more than {100 * RECONCILE_TOLERANCE:.1f}%)")
    print(f"power_breakdown: every group sum agrees with its power report, tables in {out / 'tables.rst'}")


if __name__ == "__main__":
    main()
