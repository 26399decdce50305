#!/usr/bin/env python3

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import time

DESIGN = json.loads(pathlib.Path("design.json").read_text())
TOP = DESIGN["top"]
MACROS = tuple(DESIGN["macros"])
GATE_CELL = "ICGx1_ASAP7_75t_R"
FUNCTIONAL_TIES = ("scan_en", "scan_mode")
FLOPS = ("$dff", "$aldff")
TIME_LIMIT_S = 600


class ProofError(Exception):
    pass


def fail(message):
    print(f"prove_gating: FAIL {message}")
    sys.exit(1)


def rtl_files(folder):
    files = sorted(pathlib.Path(folder).glob("*.sv"))
    if not files:
        raise ProofError(f"no RTL in {folder}")
    package = [path for path in files if path.name == "eq_pkg.sv"]
    return package + [path for path in files if path.name != "eq_pkg.sv"]


def run_yosys(script, log, deadline):
    left = deadline - time.monotonic()
    if left <= 0:
        raise ProofError("time limit reached before Yosys started")
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=left)
    except subprocess.TimeoutExpired:
        last = ""
        if log.exists():
            trying = [line for line in log.read_text(errors="replace").splitlines()
                      if "Trying to prove $equiv for" in line]
            if trying:
                last = ", undecided at " + trying[-1].split(" for ", 1)[1].split(":")[0]
        raise ProofError(f"time limit reached in {script.name}{last}, see {log}")
    if run.returncode != 0:
        tail = "\n".join(run.stdout.splitlines()[-15:])
        raise ProofError(f"Yosys stopped in {script.name}, see {log}\n{tail}")


def elaborate(side, folder, out, deadline):
    stub = out / "gate_stub.v"
    stub.write_text(f"(* blackbox *)\nmodule {GATE_CELL} (input CLK, input ENA, input SE, "
                    "output GCLK);\nendmodule\n")
    models = " ".join(f"models/{macro}.sv" for macro in MACROS)
    files = " ".join(str(path) for path in rtl_files(folder))
    netlist = out / f"{side}_flat.json"

    # arrays stay registers, not memories, so that every flop keeps the name of its variable
    script = out / f"{side}_elaborate.ys"
    script.write_text(f"""read_verilog -lib {stub}
read_verilog -sv -lib {models}
read_slang --no-implicit-memories -D SYNTHESIS --ignore-assertions --top {TOP} {files}
hierarchy -check -top {TOP}
proc
flatten
opt_clean
memory_collect
memory_map
opt_clean
dffunmap
check -assert
write_json {netlist}
""")
    run_yosys(script, out / f"{side}_elaborate.log", deadline)
    return json.loads(netlist.read_text())


class Netlist:
    def __init__(self, design):
        self.design = design
        self.module = design["modules"][TOP]
        self.cells = self.module["cells"]
        highest = 1
        for net in self.module["netnames"].values():
            highest = max([highest] + [bit for bit in net["bits"] if isinstance(bit, int)])
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
        self.next_bit = highest + 1
        self.next_cell = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, parameters, connections, directions):
        self.next_cell += 1
        name = f"$gate_enable${self.next_cell}"
        self.cells[name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}
        return name

    def logic(self, kind, a, b):
        y = self.new_bits(1)
        self.add_cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1,
                             "Y_WIDTH": 1},
                      {"A": [a], "B": [b], "Y": y},
                      {"A": "input", "B": "input", "Y": "output"})
        return y[0]

    def mux(self, low, high, select):
        y = self.new_bits(len(low))
        self.add_cell("$mux", {"WIDTH": len(low)},
                      {"A": low, "B": high, "S": [select], "Y": y},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def buffer(self, bits):
        y = self.new_bits(len(bits))
        self.add_cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                      {"A": list(bits), "Y": y}, {"A": "input", "Y": "output"})
        return y


def register_name(cell_name, cell, public_names):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    if not cell_name.startswith("$"):
        return cell_name
    names = public_names.get(cell["connections"]["Q"][0], [])
    if names:
        return names[0]
    raise ProofError(f"a flop ({cell_name}) has no name")


def variable_bits(name, bits, module):
    # the reader names a flop after the slice or element that it drives (q[3:2], entry[1]).
    # an element's bits are keyed by its indices and their place in it, because an unpacked
    # array has element 0 at the top of the flattened variable and a packed array at the bottom.
    # other bits are keyed by their place in the variable, however it is split into processes
    selects = re.search(r"(\[[^\].]*\])+$", name)
    variable = name[:selects.start()] if selects else name
    net = module["netnames"].get(variable)
    if net is None or not all(bit in net["bits"] for bit in bits):
        return [(name, (), index) for index in range(len(bits))]
    places = [net["bits"].index(bit) for bit in bits]

    fields = re.findall(r"\[([^\]]*)\]", selects.group(0)) if selects else []
    low = 0
    if fields and re.fullmatch(r"\d+:\d+", fields[-1]):
        high, low = (int(value) for value in fields.pop().split(":"))
        if high - low + 1 != len(bits):
            raise ProofError(f"flop {name} drives {len(bits)} bits")
    if not fields:
        return [(variable, (), place) for place in places]
    if not all(field.isdigit() for field in fields):
        raise ProofError(f"flop {name} has a select that the proof cannot key")
    if places != list(range(places[0], places[0] + len(bits))):
        raise ProofError(f"the bits of flop {name} are not in order in {variable}")
    element = tuple(int(field) for field in fields)
    return [(variable, element, low + index) for index in range(len(bits))]


def element_text(element):
    return "".join(f"[{index}]" for index in element)


def bit_names(module):
    names = collections.defaultdict(list)
    for name in sorted(module["netnames"]):
        net = module["netnames"][name]
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            names[bit].append(name)
    return names


def gates_as_enables(design):
    netlist = Netlist(design)
    module = netlist.module
    cells = netlist.cells
    ports = module["ports"]
    public = bit_names(module)
    problems = []

    # functional mode
    ties = set()
    for port in FUNCTIONAL_TIES:
        if port not in ports:
            raise ProofError(f"port {port} is missing")
        ties.update(ports[port]["bits"])
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = ["0" if bit in ties else bit for bit in bits]

    # gates by the clock that they drive
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    gate_of = {}
    for name, cell in gates.items():
        gate_of[cell["connections"]["GCLK"][0]] = name

    chains = {}

    def resolve(clock):
        if clock not in gate_of:
            return clock, None, []
        name = gate_of[clock]
        if name in chains:
            if chains[name] is None:
                raise ProofError(f"clock gate {name} is fed by its own output")
            return chains[name]
        chains[name] = None
        pins = gates[name]["connections"]
        root, above, path = resolve(pins["CLK"][0])
        enable = netlist.logic("$or", pins["ENA"][0], pins["SE"][0])
        if above is not None:
            enable = netlist.logic("$and", above, enable)
        chains[name] = (root, enable, path + [name])
        return chains[name]

    def clock_name(bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        for port, info in ports.items():
            if info["direction"] == "input" and info["bits"] == [bit]:
                return port
        return public.get(bit, [f"net {bit}"])[0]

    # flops under gates
    registers = {}
    names = set()
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        if cell["type"] not in FLOPS:
            if cell["type"].startswith("$") and ("CLK" in cell["connections"]
                                                 or "EN" in cell["connections"]):
                problems.append(f"{cell_name} is a {cell['type']}, which the proof does not model")
            continue
        pins = cell["connections"]
        parameters = cell["parameters"]
        if int(str(parameters["CLK_POLARITY"]), 2) != 1:
            problems.append(f"{cell_name} is clocked on the falling edge")
        root, enable, path = resolve(pins["CLK"][0])
        name = register_name(cell_name, cell, public)
        if name in names:
            raise ProofError(f"two flops carry the register name {name}")
        names.add(name)
        keys = variable_bits(name, pins["Q"], module)

        kind = "flop"
        state = pins["Q"]
        if cell["type"] == "$aldff":
            # the async load passes no gate, so it overrides the gate's enable
            load = pins["ALOAD"][0]
            active_high = int(str(parameters["ALOAD_POLARITY"]), 2) == 1
            if not active_high:
                load = netlist.logic("$xor", load, "1")
            kind = f"flop with async load, active {'high' if active_high else 'low'}"
            state = netlist.new_bits(len(pins["Q"]))
            netlist.add_cell("$mux", {"WIDTH": len(state)},
                             {"A": state, "B": pins["AD"], "S": [load], "Y": pins["Q"]},
                             {"A": "input", "B": "input", "S": "input", "Y": "output"})
        next_state = pins["D"]
        if enable is not None:
            next_state = netlist.mux(state, next_state, enable)
        if cell["type"] == "$aldff":
            next_state = netlist.mux(next_state, pins["AD"], load)
            cell["type"] = "$dff"
            for pin in ("ALOAD", "AD"):
                del pins[pin]
                cell["port_directions"].pop(pin, None)
            del parameters["ALOAD_POLARITY"]
        pins["CLK"] = [root]
        pins["D"] = next_state
        pins["Q"] = state

        for index, (key, bit) in enumerate(zip(keys, state)):
            if key in registers:
                raise ProofError(f"two flops drive {key[0]}{element_text(key[1])} bit {key[2]}")
            registers[key] = {"state": bit, "register": name, "index": index,
                              "clock": clock_name(root), "kind": kind, "gates": path}

    # macros: outputs become inputs of the proof, inputs become outputs
    macros = {}
    extra_ports = {}
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        if cell["type"] not in MACROS:
            continue
        pins = cell["connections"]
        root, enable, path = resolve(pins["clk"][0])
        macros[cell_name] = {"type": cell["type"], "clock": clock_name(root), "gates": path}
        for pin, bits in sorted(pins.items()):
            if pin == "clk":
                extra_ports[f"{cell_name}.clock_enable"] = (
                    "output", netlist.buffer(["1" if enable is None else enable]))
            elif cell["port_directions"][pin] == "output":
                extra_ports[f"{cell_name}.{pin}"] = ("input", bits)
            else:
                extra_ports[f"{cell_name}.{pin}"] = ("output", netlist.buffer(bits))
        del cells[cell_name]

    for name in gates:
        del cells[name]

    # a gated clock may reach only flops, macros and other gates
    for clock, gate in gate_of.items():
        for cell_name, cell in cells.items():
            for pin, bits in cell["connections"].items():
                if clock in bits and not (cell["type"] == "$dff" and pin == "CLK"):
                    problems.append(f"the clock of {gate} reaches {cell_name} pin {pin}")
        for port, info in ports.items():
            if clock in info["bits"]:
                problems.append(f"the clock of {gate} reaches port {port}")

    for port, (direction, bits) in extra_ports.items():
        ports[port] = {"direction": direction, "bits": bits}

    # equiv_make ties an undriven signal of one side to the other side's, so none may be left
    driven = set()
    used = {}
    for port, info in ports.items():
        if info["direction"] == "input":
            driven.update(info["bits"])
        else:
            used.update((bit, f"port {port}") for bit in info["bits"])
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                driven.update(bits)
            else:
                used.update((bit, f"{cell_name} pin {pin}") for bit in bits)
    for bit, user in sorted(used.items(), key=lambda item: str(item[0])):
        if isinstance(bit, int) and bit not in driven:
            net = public.get(bit, [f"net {bit}"])[0]
            problems.append(f"{net} has no driver but reaches {user}")

    # only ports and registers keep a name, so that equiv_make pairs nothing else
    netnames = {}
    for port, info in ports.items():
        netnames[port] = {"hide_name": 0, "bits": info["bits"], "attributes": {}}
    variables = collections.defaultdict(list)
    for key in sorted(registers):
        variables[key[0]].append(registers[key]["state"])
    for variable, bits in variables.items():
        if variable in netnames:
            raise ProofError(f"register {variable} has the name of a port")
        netnames[variable] = {"hide_name": 0, "bits": bits, "attributes": {}}
    module["netnames"] = netnames
    design["modules"] = {TOP: module}

    summary = {"gates": len(gates), "depth": max([len(chain[2]) for chain in chains.values()
                                                  if chain] + [0])}
    return {"registers": registers, "macros": macros, "ports": ports, "problems": problems,
            "summary": summary}


def by_register(keys, registers):
    grouped = collections.defaultdict(list)
    for key in keys:
        grouped[registers[key]["register"]].append(registers[key]["index"])
    return grouped


def bit_list(indices):
    shown = " ".join(str(index) for index in sorted(indices)[:8])
    return shown + (" ..." if len(indices) > 8 else "")


def compare_names(reference, revised):
    problems = []
    old_registers, new_registers = reference["registers"], revised["registers"]
    for keys, registers, where in (
            (set(old_registers) - set(new_registers), old_registers, "the reference"),
            (set(new_registers) - set(old_registers), new_registers, "the revised design")):
        for name, indices in sorted(by_register(keys, registers).items()):
            problems.append(f"register {name} bits {bit_list(indices)} are only in {where}")
    for field in ("clock", "kind"):
        keys = [key for key in set(old_registers) & set(new_registers)
                if old_registers[key][field] != new_registers[key][field]]
        for name, indices in sorted(by_register(keys, old_registers).items()):
            key = next(key for key in keys if old_registers[key]["register"] == name)
            problems.append(f"register {name} bits {bit_list(indices)}: {field} "
                            f"{old_registers[key][field]} in the reference, "
                            f"{new_registers[key][field]} in the revised design")

    old_macros, new_macros = reference["macros"], revised["macros"]
    for name in sorted(set(old_macros) | set(new_macros)):
        old, new = old_macros.get(name), new_macros.get(name)
        if old is None or new is None:
            problems.append(f"macro {name} is only in {'the revised design' if old is None else 'the reference'}")
        elif old["type"] != new["type"] or old["clock"] != new["clock"]:
            problems.append(f"macro {name} is a {old['type']} on {old['clock']} in the reference "
                            f"and a {new['type']} on {new['clock']} in the revised design")

    old_ports, new_ports = reference["ports"], revised["ports"]
    for name in sorted(set(old_ports) | set(new_ports)):
        old, new = old_ports.get(name), new_ports.get(name)
        if old is None or new is None or old["direction"] != new["direction"] \
                or len(old["bits"]) != len(new["bits"]):
            problems.append(f"port {name} differs")
    return problems


def prove(out, deadline):
    script = out / "prove.ys"
    result = out / "equiv.json"

    # identical logic on both sides is merged first, so that SAT sees only what differs.
    # it is merged again as gates, because a packed and an unpacked array are read through
    # different multiplexers, and SAT does not prove the two copies of the logic behind such a
    # read equal within the time limit (sequencer.set)
    script.write_text(f"""read_json {out / 'reference_enable.json'}
rename {TOP} gold
read_json {out / 'revised_enable.json'}
rename {TOP} gate
equiv_make gold gate equiv
hierarchy -top equiv
opt_merge
techmap t:$dff t:$equiv %u %n
opt_expr -keepdc
opt_merge
equiv_simple -seq 1
tee -o {out / 'equiv_status.txt'} equiv_status
write_json {result}
""")
    run_yosys(script, out / "prove.log", deadline)
    module = json.loads(result.read_text())["modules"]["equiv"]
    # opt_merge joins the points of signals that are the same on both sides, so a point
    # can stand for several registers or outputs
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net["hide_name"] or name.endswith(("_gold", "_gate")):
            continue
        for index, bit in enumerate(net["bits"]):
            names[bit].append((name, index))
    points = collections.Counter()
    unproven = []
    for cell in module["cells"].values():
        if cell["type"] != "$equiv":
            continue
        if cell["connections"]["A"] == cell["connections"]["B"]:
            points["proven"] += 1
        else:
            points["unproven"] += 1
            bit = cell["connections"]["Y"][0]
            unproven += names.get(bit, [(f"net {bit}", 0)])
    return points, unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder of the reference RTL")
    parser.add_argument("--revised", required=True, help="folder of the revised RTL")
    parser.add_argument("--replace", action="append", default=[],
                        help="a module file that stands in for the revised file of the same name")
    parser.add_argument("--out", default="build/proof/gating")
    parser.add_argument("--time-limit", type=float, default=TIME_LIMIT_S)
    args = parser.parse_args()

    start = time.monotonic()
    deadline = start + args.time_limit
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    revised = pathlib.Path(args.revised)
    if args.replace:
        copy = out / "revised_rtl"
        copy.mkdir(exist_ok=True)
        for path in copy.glob("*.sv"):
            path.unlink()
        for path in rtl_files(revised):
            (copy / path.name).write_text(path.read_text())
        for replacement in args.replace:
            target = copy / pathlib.Path(replacement).name
            if not target.exists():
                fail(f"{replacement} replaces no RTL file")
            target.write_text(pathlib.Path(replacement).read_text())
        revised = copy

    try:
        sides = {}
        for side, folder in (("reference", args.reference), ("revised", revised)):
            design = elaborate(side, folder, out, deadline)
            sides[side] = gates_as_enables(design)
            (out / f"{side}_enable.json").write_text(json.dumps(design))
            registers = sides[side]["registers"]
            gated = sum(1 for register in registers.values() if register["gates"])
            summary = sides[side]["summary"]
            print(f"prove_gating: {side}: {len(registers)} register bits, {gated} of them gated, "
                  f"{summary['gates']} gates, chains up to {summary['depth']} deep, "
                  f"{len(sides[side]['macros'])} macros")

        problems = [f"{side}: {problem}" for side in sides for problem in sides[side]["problems"]]
        problems += compare_names(sides["reference"], sides["revised"])
        for problem in problems:
            print(f"prove_gating: FAIL {problem}")

        points, unproven = prove(out, deadline)
    except ProofError as error:
        fail(f"{error} ({time.monotonic() - start:.0f} s)")

    # results by register and clock domain
    reference = sides["reference"]["registers"]
    revised_registers = sides["revised"]["registers"]
    layout = collections.defaultdict(list)
    for key in sorted(revised_registers):
        layout[key[0]].append(key)
    failed = collections.defaultdict(list)
    for wire, index in unproven:
        key = layout[wire][index] if wire in layout else None
        if key in reference:
            failed[reference[key]["register"]].append(reference[key]["index"])
        else:
            failed[f"output {wire}"].append(index)
    clocks = {register["register"]: register["clock"] for register in reference.values()}
    for name, indices in sorted(failed.items()):
        print(f"prove_gating: FAIL {name} ({clocks.get(name, 'port')}) not proven in "
              f"{len(indices)} bits: {bit_list(indices)}")
    for clock in sorted(set(clocks.values())):
        members = [name for name in clocks if clocks[name] == clock]
        bad = sum(1 for name in members if name in failed)
        print(f"prove_gating: {clock}: {len(members)} registers, {len(members) - bad} proven, "
              f"{bad} failed")
    elapsed = time.monotonic() - start
    print(f"prove_gating: {points['proven']} equivalence points proven, "
          f"{points['unproven']} unproven, {elapsed:.0f} s")

    if problems or unproven:
        fail(f"the revised RTL is not proven equal to the reference ({elapsed:.0f} s)")
    if points["proven"] == 0:
        fail("nothing was compared")
    print(f"prove_gating: PASS every register and output is equal with gates taken as "
          f"enables, scan_en and scan_mode at 0 ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
