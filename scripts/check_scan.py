#!/usr/bin/env python3

import argparse
import re
import shutil
import sys
from pathlib import Path

from gate_netlist import (CLOCK_GATE, MACRO_MODELS, CheckError, build_once, cell_models, clock_gate_models, run,
                          write_netlist)

BENCH = "tests/scan/scan_tb.sv"
CHAIN_BITS = 16
MARGIN_CYCLES = 64
BUILD_LIMIT_S = 1800
RUN_LIMIT_S = 300


def fail(message):
    print(f"check_scan: FAIL {message}")
    sys.exit(1)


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
    parser.add_argument("--fault", help="Tcl applied to the database before the netlist is written")
    parser.add_argument("--out", default="build/checks/scan")
    args = parser.parse_args()

    odb = Path(args.odb)
    record = odb.with_suffix(".chains")
    for path in (odb, record, Path(BENCH), Path(CLOCK_GATE), *map(Path, MACRO_MODELS)):
        if not path.is_file():
            fail(f"{path} does not exist")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    chains = read_chains(record)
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
        scan_flops = len(re.findall(r"^\s*SDFH\w+\s", netlist_text, re.MULTILINE))
        in_chains = sum(chain["count"] for chain in chains.values())
        if scan_flops != in_chains:
            fail(f"the netlist has {scan_flops} scan flops and the chains {in_chains}")

        # shift simulation
        sources = [BENCH, str(netlist), str(cell_models(out)), str(clock_gate_models(netlist_text, out))]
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
