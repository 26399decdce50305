#!/usr/bin/env python3
"""Hold the clock trees of plumbago_eq to their skew, insertion and SRAM targets.

Usage:
    check_clock.py build/plumbago_eq/cts.odb [--spef FILE] [--out DIR]   read the database, then judge it
    check_clock.py FACTS.json                                             judge facts written earlier

OpenROAD writes the facts to DIR/facts.json with scripts/clock_facts.tcl.
"""
import argparse
import csv
import json
import math
import os
import sys
from pathlib import Path

from gate_netlist import CheckError, run

ROOT = Path(__file__).resolve().parent.parent

CORNER = "SS"
SKEW_TARGET_PS = 80.0
INSERTION_LIMIT_PS = 350.0

# SRAM clock pins are balanced 60 ps ahead of the register mean, and a lead outside 40 to 80 ps is a miss.
# Less lead leaves the SRAM inputs short of their 63 ps hold at FF, because a launching flop gives 51 ps and
# may itself be clocked 20 ps ahead of the mean. More lead is taken from the setup of the paths into the SRAMs.
SRAM_LEAD_PS = (40.0, 80.0)
SRAM_CLOCK = "core_clk"

UNIT_GROUPS = [("sample_if.*", "sample_if."), ("llr_if.*", "llr_if.")]
PORT_GROUPS = [("sample port registers (smp_*)", "sample"), ("LLR port registers (pri_*, ext_*)", "llr")]
KINDS = {"register", "sram", "gate", "other"}


class Unreadable(Exception):
    pass


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unreadable(f"{what}: {value!r} is not a number")
    return float(value)


def figures(sinks):
    late = [sink["late_ps"] for sink in sinks]
    early = [sink["early_ps"] for sink in sinks]
    return {"count": len(late), "min": min(late), "max": max(late), "mean": sum(late) / len(late),
            "skew": max(late) - min(late), "early_min": min(early), "early_max": max(early)}


def read_sinks(facts):
    for key in ("database", "corner", "parasitics", "mode", "clocks", "macros", "port_registers", "sinks"):
        if key not in facts:
            raise Unreadable(f"the facts hold no '{key}'")
    sinks = []
    for index, sink in enumerate(facts["sinks"]):
        name = f"sink {index} ({sink.get('instance', '?')}/{sink.get('pin', '?')})"
        if sink.get("kind") not in KINDS:
            raise Unreadable(f"{name} is of unknown kind {sink.get('kind')!r}")
        if not isinstance(sink.get("instance"), str) or not sink["instance"]:
            raise Unreadable(f"{name} has no instance name")
        if sink.get("clock"):
            sink["early_ps"] = number(sink.get("early_ps"), f"{name} early arrival")
            sink["late_ps"] = number(sink.get("late_ps"), f"{name} late arrival")
        sinks.append(sink)
    return sinks


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))


def read_spares(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
        return {row["name"] for row in csv.DictReader(lines) if row["master"].startswith("SDF")}
    except (OSError, KeyError) as error:
        raise Unreadable(f"the spare list {path} cannot be read: {error}")


def judge(facts, spares=frozenset()):
    failures = []
    sinks = read_sinks(facts)

    # spare flops stand with their clock pins on tie cells, apart from the trees
    spare_sinks = [sink for sink in sinks if sink["instance"] in spares]
    clocked = [sink["instance"] for sink in spare_sinks if sink.get("clock")]
    if clocked:
        failures.append(f"{len(clocked)} listed spare flops are clocked, for example {clocked[:3]}")
    sinks = [sink for sink in sinks if sink["instance"] not in spares]

    # conditions of the measurement
    print(f"database {facts['database']}")
    print(f"timing at {facts['corner']}, {facts['mode']}, propagated clocks")
    if facts["parasitics"].startswith("SPEF"):
        print(f"parasitics: read from {facts['parasitics']}")
        unannotated = facts.get("unannotated_clock_drivers")
        if not isinstance(unannotated, list):
            raise Unreadable("the facts do not say whether the SPEF covers the clock nets")
        if unannotated:
            failures.append(f"{len(unannotated)} clock tree drivers have no parasitics in the SPEF, "
                            f"for example {unannotated[:3]}")
        else:
            print("every clock tree driver is annotated from the SPEF")
    else:
        print(f"parasitics: {facts['parasitics']} (no SPEF read)")
    print("arrivals: the late arrival at each pin's active clock edge, with the constraints' late derate, "
          "and the early one in parentheses")
    if facts["corner"] != CORNER:
        failures.append(f"timing at {facts['corner']}, the targets are judged at {CORNER}")
    ideal = [sink["instance"] for sink in sinks if sink.get("clock") and sink.get("propagated") is not True]
    if ideal:
        failures.append(f"{len(ideal)} clock pins see an ideal clock, for example {ideal[:3]}")

    registers = [sink for sink in sinks if sink["kind"] == "register"]
    srams = [sink for sink in sinks if sink["kind"] == "sram"]
    gates = [sink for sink in sinks if sink["kind"] == "gate"]
    others = [sink for sink in sinks if sink["kind"] == "other"]
    if not registers:
        raise Unreadable("no register clock pins were found")
    if not srams:
        raise Unreadable("no SRAM clock pins were found")

    # pins left out of the register figures
    left_out = [f"{len(srams)} SRAM clock pins (judged against the register mean below)"]
    timed_gates = [sink for sink in gates if sink.get("clock")]
    if timed_gates:
        span = figures(timed_gates)
        left_out.append(f"{len(gates)} clock gate CLK pins (late arrival {span['min']:.1f} to {span['max']:.1f} ps)")
    if others:
        left_out.append(f"{len(others)} other clock loads, for example "
                        + ", ".join(f"{sink['instance']}/{sink.get('pin')}" for sink in others[:3]))
    print("left out of the register figures: " + ", ".join(left_out))
    unclocked = [sink["instance"] for sink in registers + srams if not sink.get("clock")]
    if unclocked:
        failures.append(f"{len(unclocked)} registers or SRAMs are reached by no clock, for example {unclocked[:3]}")
    untraced = [sink["instance"] for sink in registers + srams if sink.get("gate") == "?"]
    if untraced:
        failures.append(f"{len(untraced)} clock pins were not reached from a clock port through buffers "
                        f"and gates, for example {untraced[:3]}")

    # each clock over its flops
    by_clock = {}
    for sink in registers:
        if sink.get("clock"):
            by_clock.setdefault(sink["clock"], []).append(sink)
    means = {}
    for clock in facts["clocks"]:
        if clock not in by_clock:
            failures.append(f"{clock} reaches no register")
            continue
        result = figures(by_clock[clock])
        means[clock] = result["mean"]
        print(f"{clock} registers {result['count']}")
        print(f"{clock} arrival {result['min']:.1f} to {result['max']:.1f} ps "
              f"(early {result['early_min']:.1f} to {result['early_max']:.1f} ps)")
        print(f"{clock} skew {result['skew']:.1f} ps, target {SKEW_TARGET_PS:.0f} ps")
        print(f"{clock} mean insertion {result['mean']:.1f} ps, limit {INSERTION_LIMIT_PS:.0f} ps")
        if result["skew"] > SKEW_TARGET_PS:
            failures.append(f"{clock} skew {result['skew']:.1f} ps over the {SKEW_TARGET_PS:.0f} ps target")
        if result["mean"] > INSERTION_LIMIT_PS:
            failures.append(f"{clock} mean insertion {result['mean']:.1f} ps over the "
                            f"{INSERTION_LIMIT_PS:.0f} ps limit")

    # register groups
    groups = []
    for label, prefix in UNIT_GROUPS:
        groups.append((label, [sink for sink in registers if sink["instance"].startswith(prefix)], True))
    for label, key in PORT_GROUPS:
        names = set(facts["port_registers"].get(key, []))
        groups.append((label, [sink for sink in registers if sink["instance"] in names], True))
    gate_names = sorted({sink.get("gate") for sink in registers if sink.get("gate") not in (None, "?")})
    for gate in gate_names:
        groups.append((f"gate {gate}", [sink for sink in registers if sink.get("gate") == gate], False))
    groups.append(("ungated", [sink for sink in registers if sink.get("gate") is None], False))
    rows = []
    for label, members, needed in groups:
        if not members:
            if needed:
                failures.append(f"group {label} holds no registers")
            continue
        for clock in sorted({sink.get("clock") for sink in members if sink.get("clock")}):
            result = figures([sink for sink in members if sink.get("clock") == clock])
            rows.append([label, clock, result["count"], f"{result['min']:.1f}", f"{result['mean']:.1f}",
                         f"{result['max']:.1f}", f"{result['skew']:.1f}"])
            if result["skew"] > SKEW_TARGET_PS:
                failures.append(f"group {label} skew {result['skew']:.1f} ps over the {SKEW_TARGET_PS:.0f} ps target")
            if result["mean"] > INSERTION_LIMIT_PS:
                failures.append(f"group {label} mean insertion {result['mean']:.1f} ps over the "
                                f"{INSERTION_LIMIT_PS:.0f} ps limit")
    table("register groups, late arrival:",
          ["group", "clock", "registers", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)"], rows)

    # SRAM clock pins against the register mean
    if SRAM_CLOCK not in means:
        raise Unreadable(f"no {SRAM_CLOCK} register mean to hold the SRAM clock pins to")
    mean = means[SRAM_CLOCK]
    low, high = SRAM_LEAD_PS
    rows = []
    for sink in sorted(srams, key=lambda sink: sink["instance"]):
        if not sink.get("clock"):
            rows.append([sink["instance"], "none", sink.get("gate") or "ungated", "-", "-"])
            continue
        lead = mean - sink["late_ps"]
        rows.append([sink["instance"], sink["clock"], sink.get("gate") or "ungated",
                     f"{sink['late_ps']:.1f}", f"{lead:.1f}"])
        if sink["clock"] != SRAM_CLOCK:
            failures.append(f"SRAM clock pin {sink['instance']} is on {sink['clock']}, "
                            f"not {SRAM_CLOCK}")
        elif lead < 0:
            failures.append(f"SRAM clock pin {sink['instance']} arrives {-lead:.1f} ps after the register mean, "
                            f"wanted {low:.0f} to {high:.0f} ps ahead")
        elif not low <= lead <= high:
            failures.append(f"SRAM clock pin {sink['instance']} arrives {lead:.1f} ps ahead of the register mean, "
                            f"wanted {low:.0f} to {high:.0f} ps ahead")
    table(f"SRAM clock pins against the {SRAM_CLOCK} register mean of {mean:.1f} ps, "
          f"wanted {low:.0f} to {high:.0f} ps ahead:",
          ["instance", "clock", "gate", "late (ps)", "ahead (ps)"], rows)
    leads = [mean - sink["late_ps"] for sink in srams if sink.get("clock")] or [math.nan]
    print(f"SRAM clock pins {len(srams)}, lead on the register mean {min(leads):.1f} to {max(leads):.1f} ps")
    clocked = {sink["instance"] for sink in srams}
    missing = [name for name in facts["macros"] if name not in clocked]
    if missing:
        failures.append(f"{len(missing)} SRAMs have no clock pin arrival, for example {missing[:3]}")

    return failures


def extract(args, out):
    database = Path(args.source).absolute()
    facts_path = out / "facts.json"
    facts_path.unlink(missing_ok=True)
    lib_dir = Path(args.lib_dir or os.environ.get("LIB_DIR") or database.parent / "lib").absolute()
    sdc = ROOT / os.environ.get("FUNC_SDC", "constraints/func.sdc")
    for path in (database, lib_dir, sdc) + ((Path(args.spef),) if args.spef else ()):
        if not path.exists():
            raise CheckError(f"{path} does not exist")
    environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), LIB_DIR=str(lib_dir), CORNERS=CORNER,
                       FUNC_SDC=str(sdc), CLOCK_DB=str(database), CLOCK_FACTS=str(facts_path.absolute()),
                       CLOCK_SPEF=str(Path(args.spef).absolute()) if args.spef else "")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(ROOT / "scripts" / "clock_facts.tcl")],
        out / "clock_facts.log", 1200, env=environment, cwd=ROOT)
    if not facts_path.is_file():
        raise CheckError(f"OpenROAD wrote no {facts_path}, see {out / 'clock_facts.log'}")
    print(f"liberty {lib_dir}, facts in {facts_path}")
    return facts_path


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("source", help="clock-tree or routed database (.odb), or facts (.json)")
    parser.add_argument("--spef", help="parasitics of a routed database; estimated from placement without it")
    parser.add_argument("--lib-dir", help="Liberty folder; LIB_DIR, or lib beside the database, without it")
    parser.add_argument("--spares", default=str(ROOT / "flow" / "spares.csv"),
                        help="spare cell list, whose flops are left out of the trees")
    parser.add_argument("--out", default="build/checks/clock")
    args = parser.parse_args()

    source = Path(args.source)
    try:
        if source.suffix == ".odb":
            out = Path(args.out)
            out.mkdir(parents=True, exist_ok=True)
            facts_path = extract(args, out)
        elif args.spef:
            raise CheckError("--spef applies to a database, not to facts")
        else:
            facts_path = source
        facts = json.loads(facts_path.read_text())
        spares = read_spares(args.spares)
        print(f"spare flops left out: {len(spares)} listed in {args.spares}")
        failures = judge(facts, spares)
    except (CheckError, Unreadable, OSError, ValueError, TypeError, KeyError, AttributeError) as error:
        print(f"FAIL the clock facts cannot be read: {error}")
        print("check_clock: FAIL")
        sys.exit(1)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_clock: FAIL, {len(failures)} misses" if failures else "check_clock: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
