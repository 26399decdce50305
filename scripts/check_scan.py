#!/usr/bin/env python3

import argparse
import re
import shutil
import sys
from pathlib import Path

from gate_netlist import (CLOCK_GATE, MACRO_MODELS, CheckError, build_once, cell_models, clock_gate_models, run,
                          write_netlist)

BENCH = "tests/scan/scan_tb.sv"
SPARE_LIST = "flow/spares.csv"
TIE_MASTERS = ("TIELOx1_", "TIEHIx1_")
CHAIN_BITS = 16
MARGIN_CYCLES = 64
BUILD_LIMIT_S = 1800
RUN_LIMIT_S = 300


def fail(message):
    print(f"check_scan: FAIL {message}")
    sys.exit(1)


def chained_flops(path):
    return {line.strip() for line in path.read_text().splitlines() if line.startswith("  ")}


def read_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("chain "):
            _, bit, clock, _, _, count = line.split()
            current = {"clock": clock, "count": int(count), "flops": 0}
            chains[int(bit)] = current
        elif line.strip():
            if current is None:
                fail(f"{path} does not start with a chain line")
            current["flops"] += 1
    return chains


def read_spares(path):
    spares = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("name,"):
            continue
        name, master, _, _, tie, _ = line.split(",")
        spares[name] = {"master": master, "tie": tie}
    return spares


def read_instances(netlist_text):
    # cell instances of the flat netlist, each with its pin connections
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.MULTILINE | re.DOTALL):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def pin_directions(models_text):
    directions = {}
    for cell, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", models_text, re.MULTILINE | re.DOTALL):
        directions[cell] = dict((pin, kind) for kind, pin in re.findall(r"^\s*(input|output)\s+(\w+);", body, re.MULTILINE))
    return directions


def spare_faults(spares, chained, instances, directions, outputs):
    # every listed spare is present and unchained, each input on its tie cell and each output open
    users = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                users.setdefault(net, []).append((name, cell, pin))
    faults = []
    for name, entry in sorted(spares.items()):
        if name not in instances:
            faults.append(f"spare {name} is not in the netlist")
            continue
        cell, pins = instances[name]
        if cell != entry["master"]:
            faults.append(f"spare {name} is {cell}, listed as {entry['master']}")
        if name in chained:
            faults.append(f"spare {name} is on a chain of the record")
        if cell not in directions:
            faults.append(f"spare {name}: no model gives the pins of {cell}")
            continue
        for pin, kind in directions[cell].items():
            net = pins.get(pin, "")
            others = [user for user in users.get(net, []) if user[0] != name]
            if kind == "input":
                drivers = [user for user in others if directions.get(user[1], {}).get(user[2]) == "output"]
                if cell.startswith("SDFH") and pin == "SI" and any(not user[1].startswith(TIE_MASTERS) for user in drivers):
                    faults.append(f"spare {name} is on a chain: its SI is driven by {drivers[0][0]}/{drivers[0][2]}")
                elif len(drivers) != 1 or not drivers[0][1].startswith(TIE_MASTERS):
                    faults.append(f"spare {name}/{pin} is not on a tie cell")
                elif drivers[0][0] != entry["tie"]:
                    faults.append(f"spare {name}/{pin} is on {drivers[0][0]}, listed with {entry['tie']}")
            elif others or net.split("[")[0] in outputs:
                loads = ", ".join(f"{user[0]}/{user[2]}" for user in others[:3]) or net
                if cell.startswith("SDFH") and pin == "QN":
                    faults.append(f"spare {name} is on a chain: its QN drives {loads}")
                else:
                    faults.append(f"spare {name}/{pin} is not open: it drives {loads}")
    ties = {entry["tie"] for entry in spares.values()}
    faults += [f"{name} has the spare prefix but is not listed" for name in sorted(instances)
               if name.startswith("spare_") and name not in spares and name not in ties]
    return faults


def measure(stream, bit):
    # delay and polarity at which scan_out repeats scan_in
    inputs = [(value >> bit) & 1 for value, _ in stream]
    outputs = [(value >> bit) & 1 for _, value in stream]
    found = []
    for delay in range(1, len(stream) - MARGIN_CYCLES // 2):
        for inverted in (0, 1):
            if all(outputs[t] == inputs[t - delay] ^ inverted for t in range(delay, len(stream))):
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed, scan-stitched database with its .chains record beside it")
    parser.add_argument("--chains", help="chain record written by the place stage, beside the database without it")
    parser.add_argument("--fault", help="Tcl applied to the database before the netlist is written")
    parser.add_argument("--out", default="build/checks/scan")
    args = parser.parse_args()

    odb = Path(args.odb)
    record = Path(args.chains) if args.chains else odb.with_suffix(".chains")
    for path in (odb, record, Path(BENCH), Path(SPARE_LIST), Path(CLOCK_GATE), *map(Path, MACRO_MODELS)):
        if not path.is_file():
            fail(f"{path} does not exist")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    chains = read_chains(record)
    spares = read_spares(Path(SPARE_LIST))
    if not spares:
        fail(f"{SPARE_LIST} lists no spares")
    if sorted(chains) != list(range(CHAIN_BITS)):
        fail(f"{record} holds chains {sorted(chains)}, expected bits 0 to {CHAIN_BITS - 1}")
    for bit, chain in chains.items():
        if chain["count"] != chain["flops"] or chain["count"] == 0:
            fail(f"chain {bit} in {record} lists {chain['flops']} flops against a count of {chain['count']}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = write_netlist(odb, out, args.fault)
        netlist_text = netlist.read_text()
        models = cell_models(out)
        instances = read_instances(netlist_text)

        # spares
        output_ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+);", netlist_text, re.MULTILINE))
        faults = spare_faults(spares, chained_flops(record), instances, pin_directions(models.read_text()), output_ports)
        if faults:
            for fault in faults[:10]:
                print(f"check_scan: {fault}")
            fail(f"{len(faults)} faults of the {len(spares)} listed spares")
        spare_flops = sum(1 for name in spares if instances[name][0].startswith("SDFH"))
        print(f"check_scan: {len(spares)} listed spares are unchained, tied and open, {spare_flops} of them flops")

        scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDFH"))
        in_chains = sum(chain["count"] for chain in chains.values())
        if scan_flops - spare_flops != in_chains:
            fail(f"the netlist has {scan_flops} scan flops, {spare_flops} of them spares, and the chains {in_chains}")

        # shift simulation
        sources = [BENCH, str(netlist), str(models), str(clock_gate_models(netlist_text, out))]
        print(f"check_scan: building the shift simulation of {netlist}")
        build_once(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                    "--top-module", "scan_tb", "-j", "3", "--Mdir", str(out / "obj"), "-CFLAGS", "-O1"],
                   sources + MACRO_MODELS, out, BUILD_LIMIT_S)
        cycles = max(chain["count"] for chain in chains.values()) + MARGIN_CYCLES
        text = run([str(out / "obj" / "Vscan_tb"), f"+cycles={cycles}"], out / "sim.log", RUN_LIMIT_S)
    except CheckError as error:
        fail(str(error))
    stream = [(int(fields[2], 16), int(fields[3], 16))
              for fields in (line.split() for line in text.splitlines() if line.startswith("SHIFT "))]
    if len(stream) != cycles or "SCAN DONE" not in text:
        fail(f"the simulation ended after {len(stream)} of {cycles} cycles, see {out / 'sim.log'}")

    # every SDFH stage inverts, so a chain of odd length returns the pattern inverted
    failures = 0
    print("chain  clock       recorded         measured")
    for bit in range(CHAIN_BITS):
        chain = chains[bit]
        expected = (chain["count"], chain["count"] % 2)
        found = measure(stream, bit)
        shown = ", ".join(f"{delay} {'inverted' if inverted else 'true'}" for delay, inverted in found) or "no match"
        verdict = "ok" if found == [expected] else "FAIL"
        failures += verdict != "ok"
        print(f"{bit:5d}  {chain['clock']:10s}  {expected[0]:5d} {'inverted' if expected[1] else 'true':8s}  "
              f"{shown}  {verdict}")
    if failures:
        fail(f"{failures} of {CHAIN_BITS} chains do not shift as recorded")
    print(f"check_scan: PASS {CHAIN_BITS} chains, {in_chains} flops")


if __name__ == "__main__":
    main()
