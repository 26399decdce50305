#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

DESIGN = json.loads(pathlib.Path("design.json").read_text())
GATE_MODEL = "tests/mutants/clock_gate_model.v"
TIME_LIMIT_S = 900


class ProofError(Exception):
    pass


def fail(message):
    print(f"prove_mutant: FAIL {message}")
    sys.exit(1)


def run(command, log, deadline, folder=None):
    left = deadline - time.monotonic()
    if left <= 0:
        raise ProofError(f"time limit reached before {command[0]} started")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=left, cwd=folder,
                                env=dict(os.environ, YOSYS_MAX_THREADS="1"))
    except subprocess.TimeoutExpired:
        raise ProofError(f"time limit reached in {command[0]}, so the proof is undecided")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise ProofError(f"{command[0]} stopped, see {log}\n{tail}")
    return result.stdout


def elaborate(side, files, module, parameters, out, deadline):
    models = " ".join(f"models/{macro}.sv" for macro in DESIGN["macros"])
    overrides = " ".join(f"-G {parameter}" for parameter in parameters)
    cells = " ".join(f"t:{name}" for name in DESIGN["macros"])
    netlist = out / f"{side}.json"

    # macros are cut out: their outputs become inputs that both sides share, and their inputs
    # become outputs that the miter compares
    script = out / f"{side}.ys"
    script.write_text(f"""read_verilog {GATE_MODEL}
read_verilog -sv -lib {models}
read_slang --no-implicit-memories -D SYNTHESIS --ignore-assertions --top {module} {overrides} {' '.join(files)}
hierarchy -check -top {module}
proc
flatten
opt_clean
expose -evert {cells}
delete =A:blackbox
hierarchy -top {module}
check -assert
write_json {netlist}
""")
    run(["yosys", "-q", "-s", str(script)], out / f"{side}.log", deadline)
    ports = json.loads(netlist.read_text())["modules"][module]["ports"]
    return sum(len(port["bits"]) for port in ports.values() if port["direction"] == "output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the module")
    parser.add_argument("--replace", required=True,
                        help="a module file that stands in for the RTL file of the same name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--time-limit", type=float, default=TIME_LIMIT_S)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    start = time.monotonic()
    deadline = start + args.time_limit
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    original = list(DESIGN["files"])
    name = pathlib.Path(args.replace).name
    matches = [index for index, path in enumerate(original) if pathlib.Path(path).name == name]
    if not matches:
        fail(f"{args.replace} replaces no RTL file")
    mutated = list(original)
    mutated[matches[0]] = args.replace
    if pathlib.Path(args.replace).read_text() == pathlib.Path(original[matches[0]]).read_text():
        fail(f"{args.replace} is the same as {original[matches[0]]}")

    try:
        outputs = {}
        for side, files in (("gold", original), ("gate", mutated)):
            outputs[side] = elaborate(side, files, args.module, args.parameter, out, deadline)
        if outputs["gold"] != outputs["gate"]:
            raise ProofError(f"{outputs['gold']} output bits in the design, {outputs['gate']} in the mutant")

        # every flop starts at zero on both sides, and identical flops are merged before the
        # sequential proof
        aiger = out / "miter.aig"
        script = out / "miter.ys"
        script.write_text(f"""read_json {out / 'gold.json'}
rename {args.module} gold
read_json {out / 'gate.json'}
rename {args.module} gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map
opt_clean
clk2fflogic
setundef -zero -init
techmap
opt -fast
setundef -undriven -zero
dffunmap
aigmap
opt_clean
write_aiger -zinit {aiger}
""")
        run(["yosys", "-q", "-s", str(script)], out / "miter.log", deadline)

        lines = aiger.read_bytes().split(b"\n")
        header = lines[0].decode().split()
        if header[0] != "aig" or int(header[4]) != 1:
            raise ProofError(f"the miter is not one output: {' '.join(header)}")
        print(f"prove_mutant: {args.module} with {args.replace}: {outputs['gold']} output bits "
              f"compared, miter of {header[3]} flops and {header[5]} gates")

        # a miter output tied to 0 means that Yosys merged the two sides completely
        if lines[1 + int(header[3])].split()[0] == b"0":
            print(f"prove_mutant: PASS every output of {args.module} is equal with the mutant, "
                  f"merged as the same logic ({time.monotonic() - start:.0f} s)")
            return

        # the PDR stage of dprove gets what is left of the time limit, since its own default of
        # 60 s leaves the bus time-out count of eq_ahb_regs undecided
        limit = int(deadline - time.monotonic())
        proof = run(["yosys-abc", "-c", f"read_aiger {aiger.name}; print_stats; dprove -T {limit}"],
                    out / "abc.log", deadline, folder=out)
    except ProofError as error:
        fail(f"{error} ({time.monotonic() - start:.0f} s)")

    elapsed = time.monotonic() - start
    verdict = [line.strip() for line in proof.splitlines()
               if re.match(r"\s*(Networks are|Output \d+ of miter)", line)]
    for line in verdict:
        print(f"prove_mutant: abc: {line}")
    if any("not equivalent" in line.lower() or "was asserted" in line for line in verdict):
        fail(f"an output of {args.module} differs with the mutant ({elapsed:.0f} s)")
    if not verdict or not all(line.startswith("Networks are equivalent") for line in verdict):
        fail(f"the proof is undecided, see {out / 'abc.log'} ({elapsed:.0f} s)")
    print(f"prove_mutant: PASS every output of {args.module} is equal with the mutant, "
          f"from a start of zeros ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
