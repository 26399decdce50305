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

ENABLED = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}
PLAIN = {"$dff", "$sdff", "$adff", "$aldff", "$dffsr"}
UNIT_NAMES = {"combine": "combine", "demapper": "demapper", "sequencer": "sequencer", "sample_if": "sample interface",
              "llr_if": "LLR interface", "regs": "AHB register file", "core_cfg": "core configuration"}
VECTORS_PER_BLOCK = 256
LANES = 8
REBUILD_STEPS = 4
COLUMNS = ["group", "unit", "instance", "registers", "width", "clock", "enable", "source", "reset",
           "workload_loads", "workload_cycles", "workload_clock_edges", "workload_share", "load_window_share",
           "idle_loads", "idle_cycles", "idle_share", "idle_window_share"]

YOSYS = """\
read_verilog -sv -lib {clock_gate} {macros}
read_slang --ignore-assertions --best-effort-hierarchy --top plumbago_eq {sources}
hierarchy -top plumbago_eq
proc
opt
memory -nomap
memory_map
opt
flatten
opt_clean
tee -o {out}/registers_stat.txt stat
write_json {out}/registers.json
write_verilog -norename -noattr {out}/registers_raw.v
"""


def fail(message):
    print(f"register_loads: FAIL {message}")
    sys.exit(1)


def unit_of(path):
    first = path.split(".")[0]
    if first.startswith("lane["):
        return "lanes"
    if first == "read_mapper" or path.startswith("llr_if.mapper."):
        return "soft mappers"
    return UNIT_NAMES.get(first, "other")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


class Names:
    # a bit takes the name of a wire that carries it: a public register name in the cell's own instance first
    def __init__(self, module):
        registers = set()
        for cell in module["cells"].values():
            if cell["type"] in ENABLED or cell["type"] in PLAIN:
                registers.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        self.candidates = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            only_registers = all(bit in registers for bit in net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.candidates[bit].append((name, index, len(net["bits"]), net.get("hide_name", 0),
                                                 only_registers))

    def best(self, bit, path=None):
        def score(candidate):
            name, _, width, hidden, only_registers = candidate
            inside = path is not None and name.startswith(path + ".") and "." not in name[len(path) + 1:]
            return (hidden, not inside, not only_registers, name.count("."), width, name)
        return min(self.candidates[bit], key=score) if bit in self.candidates else None

    def expression(self, bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        name, index, width, _, _ = self.best(bit)
        return verilog_name(name) + (f"[{index}]" if width > 1 else "")

    def public(self, bit, path=None):
        found = self.best(bit, path)
        if found is None or found[3]:
            return ""
        name, index, width, _, _ = found
        return name + (f"[{index}]" if width > 1 else "")


def cell_path(cell_name):
    found = re.match(r"\$flatten\\(.*)\.\$", cell_name)
    return found.group(1) if found else ""


def ranges(names):
    # register bits as name[high:low] runs
    bits = collections.defaultdict(list)
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            bits[found.group(1)].append(int(found.group(2)))
        else:
            bits[name].append(None)
    text = []
    for base, indices in sorted(bits.items()):
        if None in indices:
            text.append(base)
            continue
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            text.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return " ".join(text)


def register_groups(design):
    module = design["modules"]["plumbago_eq"]
    names = Names(module)
    groups = {}
    plain = collections.Counter()
    macros = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("fakeram"):
            connections = cell["connections"]
            macros.append({"instance": cell_name.replace("\\", ""), "kind": kind,
                           "clock": names.expression(connections["clk"][0]),
                           "ce": names.expression(connections["ce_in"][0]),
                           "we": names.expression(connections["we_in"][0])})
            continue
        if kind not in ENABLED and kind not in PLAIN:
            continue
        connections = cell["connections"]
        q_bits = connections["Q"]
        path = cell_path(cell_name)
        q_names = [names.public(bit, path) or names.expression(bit) for bit in q_bits]
        if kind in PLAIN:
            for name in q_names:
                plain[re.sub(r"(\[\d+\])+$", "", name)] += 1
            continue
        parameters = cell["parameters"]
        enable = connections["EN"][0]
        polarity = int(str(parameters.get("EN_POLARITY", "1")), 2)
        clock = connections["CLK"][0]
        reset = ""
        reset_load = None
        if kind == "$sdffe":
            # the synchronous reset of this kind loads whatever the enable
            reset_load = (connections["SRST"][0], int(str(parameters.get("SRST_POLARITY", "1")), 2))
            reset = names.public(reset_load[0]) or "synchronous"
        elif kind in ("$sdffce", "$adffe", "$aldffe", "$dffsre"):
            reset = {"$sdffce": "synchronous, under the enable", "$adffe": "asynchronous",
                     "$aldffe": "asynchronous load", "$dffsre": "asynchronous set and reset"}[kind]
        key = (enable, polarity, clock, reset_load)
        group = groups.setdefault(key, {"bits": [], "sources": set(), "kinds": set(), "reset": reset})
        group["bits"] += q_names
        group["sources"].add(cell.get("attributes", {}).get("src", ""))
        group["kinds"].add(kind)

    rows = []
    for (enable, polarity, clock, reset_load), group in groups.items():
        load = names.expression(enable) if polarity else "~" + names.expression(enable)
        if reset_load is not None:
            bit, reset_polarity = reset_load
            load = f"({load}) | ({names.expression(bit) if reset_polarity else '~' + names.expression(bit)})"
        paths = sorted({re.sub(r"\.[^.]*$", "", name) if "." in name else "" for name in group["bits"]})
        units = collections.Counter(unit_of(name) for name in group["bits"])
        sources = sorted(source for source in group["sources"] if source)
        rows.append({"registers": ranges(group["bits"]), "width": len(group["bits"]),
                     "unit": units.most_common(1)[0][0], "paths": paths,
                     "enable": names.public(enable) or "", "source": ", ".join(
                         sorted({re.sub(r"\.\d+-\d+\.\d+$|\.\d+$", "", source.split("|")[0]) for source in sources})),
                     "reset": group["reset"], "clock_expression": names.expression(clock),
                     "clock": names.public(clock) or names.expression(clock).strip("\\ "),
                     "domain": "fabric_clk" if names.expression(clock) == "fabric_clk" else "core_clk",
                     "load_expression": load})
    rows.sort(key=lambda row: (row["unit"], row["registers"]))
    return rows, plain, macros


def lane_discards(design):
    # counted at the step the sequencer issues, one cycle ahead of the lane operand registers
    names = design["modules"]["plumbago_eq"]["netnames"]
    signals = {name: verilog_name(f"combine.{name}") for name in ("step_valid", "step", "step_rebuild", "step_mean_zero")}
    if any(f"combine.{name}" not in names for name in signals):
        return []
    rebuild = f"({signals['step']} < 4'd{REBUILD_STEPS})"
    kinds = {"no step": f"~{signals['step_valid']}",
             "rebuild, zero mean": f"{signals['step_valid']} & {rebuild} & (~{signals['step_rebuild']} | "
                                   f"{signals['step_mean_zero']})",
             "rebuild": f"{signals['step_valid']} & {rebuild}"}
    found = []
    for lane in range(LANES):
        clock = f"lane[{lane}].gate.gclk"
        if clock in names:
            found += [(f"lane[{lane}] {kind}", verilog_name(clock), expression) for kind, expression in kinds.items()]
            # a product that neither sum takes, at the product stage
            if "combine.mask_first" in names and "combine.mask_second" in names:
                found.append((f"lane[{lane}] taken by no sum", verilog_name(clock),
                              f"~({verilog_name('combine.mask_first')}[{lane}] | "
                              f"{verilog_name('combine.mask_second')}[{lane}])"))
    return found


def write_simulation(out, rows, macros, discards):
    # every enable, clock and macro pin that is counted becomes a wire of its own in the top module
    clocks = {"core_clk": 0, "fabric_clk": 1}
    added = []
    for index, row in enumerate(rows):
        clock = clocks.setdefault(row["clock_expression"], len(clocks))
        row["clock_index"] = clock
        added.append(f"  wire breakdown_load_{index} = {row['load_expression']};")
    for index, macro in enumerate(macros):
        macro["clock_index"] = clocks.setdefault(macro["clock"], len(clocks))
        added.append(f"  wire breakdown_ce_{index} = {macro['ce']};")
        added.append(f"  wire breakdown_we_{index} = {macro['we']};")
    lanes = []
    for index, (label, clock, expression) in enumerate(discards):
        lanes.append((label, clocks.setdefault(clock, len(clocks))))
        added.append(f"  wire breakdown_discard_{index} = {expression};")
    for expression, index in clocks.items():
        added.append(f"  wire breakdown_clock_{index} = {expression};")

    text = (out / "registers_raw.v").read_text()
    top = text.index("module plumbago_eq(")
    end = text.index("endmodule", top)
    (out / "registers_sim.v").write_text(text[:end] + "\n".join(added) + "\n" + text[end:])

    monitor = ["`timescale 1ns/1ps", "", "module loads_top;", "", "  plumbago_eq_tb bench ();", "",
               "  real window_start;", "  real window_end;", "  bit  windowed;",
               f"  longint loads [{len(rows)}][2];", f"  longint edges [{len(clocks)}][2];",
               f"  longint accesses [{len(macros)}][3][2];", f"  longint discards [{max(1, len(lanes))}][2];",
               "  longint vectors [2];", "", "  initial begin",
               '    windowed = $value$plusargs("window_start_ns=%f", window_start) &&',
               '               $value$plusargs("window_end_ns=%f", window_end);', "  end", "",
               "  function automatic int in_window();", "    return windowed && $realtime >= window_start && "
               "$realtime < window_end;", "  endfunction", ""]
    for clock in range(len(clocks)):
        monitor += [f"  always @(posedge bench.dut.breakdown_clock_{clock}) begin",
                    f"    edges[{clock}][0] += 1;", f"    edges[{clock}][1] += in_window();"]
        for index, row in enumerate(rows):
            if row["clock_index"] == clock:
                monitor += [f"    if (bench.dut.breakdown_load_{index} === 1'b1) begin",
                            f"      loads[{index}][0] += 1;", f"      loads[{index}][1] += in_window();", "    end"]
        for index, macro in enumerate(macros):
            if macro["clock_index"] == clock:
                monitor += [f"    if (bench.dut.breakdown_ce_{index} !== 1'b1) begin",
                            f"      accesses[{index}][2][0] += 1;", f"      accesses[{index}][2][1] += in_window();",
                            f"    end else if (bench.dut.breakdown_we_{index} === 1'b1) begin",
                            f"      accesses[{index}][1][0] += 1;", f"      accesses[{index}][1][1] += in_window();",
                            "    end else begin",
                            f"      accesses[{index}][0][0] += 1;", f"      accesses[{index}][0][1] += in_window();",
                            "    end"]
        for index, (lane, lane_clock) in enumerate(lanes):
            if lane_clock == clock:
                monitor += [f"    if (bench.dut.breakdown_discard_{index} === 1'b1) begin",
                            f"      discards[{index}][0] += 1;", f"      discards[{index}][1] += in_window();", "    end"]
        monitor += ["  end", ""]
    monitor += ["  always @(posedge bench.dut.core_clk) begin",
                "    if (bench.dut.smp_valid === 1'b1 && bench.dut.smp_ready === 1'b1) begin",
                "      vectors[0] += 1;", "      vectors[1] += in_window();", "    end", "  end", "", "  final begin",
                f"    for (int i = 0; i < {len(rows)}; i++)",
                '      $display("LOADS %0d %0d %0d", i, loads[i][0], loads[i][1]);',
                f"    for (int i = 0; i < {len(clocks)}; i++)",
                '      $display("EDGES %0d %0d %0d", i, edges[i][0], edges[i][1]);',
                f"    for (int i = 0; i < {len(macros)}; i++)",
                '      $display("ACCESSES %0d %0d %0d %0d %0d %0d %0d", i, accesses[i][0][0], accesses[i][1][0], '
                'accesses[i][2][0], accesses[i][0][1], accesses[i][1][1], accesses[i][2][1]);',
                f"    for (int i = 0; i < {len(lanes)}; i++)",
                '      $display("DISCARDS %0d %0d %0d", i, discards[i][0], discards[i][1]);',
                '    $display("VECTORS %0d %0d", vectors[0], vectors[1]);', "  end", "", "endmodule", ""]
    (out / "loads_top.sv").write_text("\n".join(monitor))
    return clocks, lanes


def write_table(path, summary):
    # shares are of the cycles of the group's own domain clock, core_clk or fabric_clk
    with open(path, "w", newline="") as out:
        out.write("# written by scripts/register_loads.py from the RTL in rtl/ and the testbench's workload and "
                  "idle runs; do not edit\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(COLUMNS)
        for index, row in enumerate(summary["groups"]):
            domain = 1 if row["domain"] == "fabric_clk" else 0
            fields = {"group": f"G{index + 1:03d}", "unit": row["unit"], "instance": " ".join(row["paths"]),
                      "registers": row["registers"], "width": row["width"], "clock": row["clock"],
                      "enable": row["enable"] or "(logic)", "source": row["source"], "reset": row["reset"]}
            for name in ("workload", "idle"):
                counts = summary["runs"][name]
                loads, window_loads = counts["loads"][str(index)]
                cycles, window_cycles = counts["edges"][str(domain)]
                fields[f"{name}_loads"] = loads
                fields[f"{name}_cycles"] = cycles
                fields[f"{name}_share"] = f"{loads / cycles:.4f}"
                fields[f"{'load' if name == 'workload' else name}_window_share"] = (
                    f"{window_loads / window_cycles:.4f}" if window_cycles else "")
            fields["workload_clock_edges"] = summary["runs"]["workload"]["edges"][str(row["clock_index"])][0]
            writer.writerow([fields[column] for column in COLUMNS])


def counts(text, kind):
    return {int(fields[0]): [int(value) for value in fields[1:]]
            for fields in (line.split()[1:] for line in text.splitlines() if line.startswith(kind + " "))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/breakdown/loads")
    parser.add_argument("--table", help="CSV of the register groups, written with their load shares")
    parser.add_argument("--reuse", action="store_true", help="take the counts already in --out")
    args = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    design = json.loads(Path("design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        if not (args.reuse and (out / "registers.json").is_file()):
            script = out / "registers.ys"
            script.write_text(YOSYS.format(clock_gate=CLOCK_GATE, macros=" ".join(MACRO_MODELS),
                                           sources=" ".join(design["files"]), out=out))
            started = time.time()
            run(["yosys", "-q", "-l", str(out / "registers.log"), "-s", str(script)], out / "yosys.log", 3600,
                env=dict(os.environ, TMPDIR="/tmp"))
            print(f"register_loads: RTL elaborated in {time.time() - started:.0f} s")
        netlist = json.loads((out / "registers.json").read_text())
        rows, plain, macros = register_groups(netlist)
        discards = lane_discards(netlist)
        clocks, lanes = write_simulation(out, rows, macros, discards)
        print(f"register_loads: {len(rows)} groups of {sum(row['width'] for row in rows)} bits under an enable, "
              f"{sum(plain.values())} bits without one, {len(macros)} macros")

        sources = design["bench"]["files"] + [str(out / "loads_top.sv"), str(out / "registers_sim.v"),
                                              CLOCK_GATE] + MACRO_MODELS
        build_once(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-Wno-MULTIDRIVEN", "--top-module", "loads_top", "--timescale",
                    design["bench"].get("timescale", "1ns/1ps"), "-j", "1", "--Mdir", str(out / "obj"),
                    "-CFLAGS", "-O1", "-o", "bench"], sources, out, 5400)

        results = {}
        for name, (start_key, end_key) in RUNS.items():
            log = out / f"{name}.log"
            if not (args.reuse and log.is_file()):
                text = run([str(out / "obj" / "bench"), f"+test={name}", f"+period_ns={period_ns}"],
                           out / f"{name}_first.log", 1800)
                found = figures(text)
                if "BENCH PASS" not in text.splitlines() or start_key not in found or end_key not in found:
                    raise CheckError(f"the RTL {name} run did not pass or printed no window, see {log}")
                run([str(out / "obj" / "bench"), f"+test={name}", f"+period_ns={period_ns}",
                     f"+window_start_ns={found[start_key]}", f"+window_end_ns={found[end_key]}"], log, 1800)
            text = log.read_text()
            if "BENCH PASS" not in text.splitlines():
                raise CheckError(f"the RTL {name} run did not pass, see {log}")
            found = figures(text)
            results[name] = {"window": [found[start_key], found[end_key]], "loads": counts(text, "LOADS"),
                              "edges": counts(text, "EDGES"), "accesses": counts(text, "ACCESSES"),
                              "discards": counts(text, "DISCARDS"), "vectors": [int(value) for value in re.search(
                                  r"^VECTORS (\d+) (\d+)$", text, re.MULTILINE).groups()]}
    except CheckError as error:
        fail(str(error))

    summary = {"groups": rows, "plain_bits": dict(plain), "macros": macros,
               "clocks": {str(index): expression for expression, index in clocks.items()},
               "lanes": lanes, "runs": results}
    (out / "loads.json").write_text(json.dumps(summary, indent=1))
    table = Path(args.table) if args.table else out / "register_loads.csv"
    write_table(table, json.loads(json.dumps(summary)))
    print(f"register_loads: counts in {out / 'loads.json'}, groups in {table}")


if __name__ == "__main__":
    main()
