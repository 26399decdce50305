#!/usr/bin/env python3
import argparse
import collections
import glob
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

UNITS = ("sequencer.", "core_cfg.", "regs.")


def fail(message):
    print(f"eco1_plan: FAIL {message}")
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                cell["pins"][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell["functions"][pin] = match.group(1)
                continue
            if re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line) or \
                    "clock_gating_integrated_cell" in line:
                cell["sequential"] = True
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text).strip()


def split_items(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    items = []
    for item in re.findall(r"\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\[\d+\])?|\d+'[hbd][0-9a-fA-FxXzZ]+", text[1:-1]):
        items.append(item)
    return items


def read_netlist(path, liberty):
    instances = {}
    ports = {}
    current = None
    for line in open(path):
        line = re.sub(r"\(\*.*?\*\)", "", line).rstrip()
        if not line.strip():
            continue
        match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if match and current is None:
            name = net_name(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\($", line)
        if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
            current = {"master": match.group(1), "pins": {}}
            instances[net_name(match.group(2))] = current
            continue
        if current is not None:
            match = re.match(r"\s*\.(\w+)\((.*)\),?$", line)
            if match:
                pin, value = match.group(1), match.group(2)
                items = split_items(value)
                if len(items) == 1 and not value.strip().startswith("{"):
                    current["pins"][pin] = net_name(items[0])
                else:
                    for index, item in enumerate(items):
                        current["pins"][f"{pin}[{len(items) - 1 - index}]"] = net_name(item)
                continue
            if line.strip() == ");":
                current = None
                continue
        if line.strip().startswith("assign"):
            fail(f"{path}: assign statements are not read: {line.strip()}")
    for name, instance in instances.items():
        cell = liberty.get(instance["master"])
        if cell is None:
            fail(f"{path}: no Liberty cell for {instance['master']} ({name})")
        instance["sequential"] = cell["sequential"] or instance["master"].startswith("fakeram")
        instance["functions"] = cell["functions"]
        instance["outputs"] = []
        instance["inputs"] = []
        for pin in instance["pins"]:
            base = pin.split("[")[0]
            direction = cell["pins"].get(pin, cell["pins"].get(base))
            if direction is None:
                fail(f"{path}: {instance['master']} has no pin {pin}")
            (instance["outputs"] if direction == "output" else instance["inputs"]).append(pin)
    return {"instances": instances, "ports": ports}


def leaf_value(name, width):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(width // 8), "little")


EXPRESSIONS = {}


def evaluate(text, inputs):
    code = EXPRESSIONS.get(text)
    if code is None:
        python = text.replace("!", "~").replace("*", "&").replace("+", "|")
        python = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", python))
        code = compile(python, text, "eval")
        EXPRESSIONS[text] = code
    return eval(code, {"ZERO": 0, "ONE": -1}, inputs)


def smt_of(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def term():
        token = take()
        if token == "!":
            return f"(not {term()})"
        if token == "(":
            result = expression()
            take()
            return result
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return inputs[token]

    def product():
        parts = [term()]
        while peek() == "*":
            take()
            parts.append(term())
        return parts[0] if len(parts) == 1 else f"(and {' '.join(parts)})"

    def expression():
        parts = [product()]
        while peek() == "+":
            take()
            parts.append(product())
        return parts[0] if len(parts) == 1 else f"(or {' '.join(parts)})"

    return expression()


class Prover:
    # equality of two cones over shared leaves, each pair checked by ABC's cec on its own BLIF files
    def __init__(self, folder):
        self.folder = folder
        self.queries = []
        os.makedirs(folder, exist_ok=True)

    @staticmethod
    def cone(netlist, net, output):
        inputs = {}
        gates = []
        seen = {}
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            if re.match(r"^\d+'[hbd]", current):
                seen[current] = f"c{len(seen)}"
                gates.append(f".names {seen[current]}\n" + ("1\n" if current.endswith("1") else ""))
                continue
            leaf = None
            if current not in netlist.driver:
                leaf = "port:" + current
            else:
                name, pin = netlist.driver[current]
                instance = netlist.instances[name]
                if instance["sequential"]:
                    leaf = f"reg:{netlist.leaf_name(name)}/{pin}"
            if leaf is not None:
                symbol = re.sub(r"[^A-Za-z0-9_]", "_", leaf) + "_" + hashlib.sha1(leaf.encode()).hexdigest()[:8]
                inputs[symbol] = 1
                seen[current] = symbol
                continue
            seen[current] = f"n{len(seen)}"
            pins = sorted(instance["inputs"])
            table = truth_table(instance["functions"][pin], pins)
            names = [instance["pins"][input_pin] for input_pin in pins]
            gates.append((seen[current], names, table))
            stack.extend(names)
        body = []
        for gate in gates:
            if isinstance(gate, str):
                body.append(gate)
                continue
            symbol, names, table = gate
            body.append(f".names {' '.join(seen[name] for name in names)} {symbol}\n")
            for row in table:
                body.append(f"{row} 1\n" if names else "1\n")
        body.append(f".names {seen[net]} {output}\n1 1\n.end\n")
        return set(inputs), "".join(body)

    def ask(self, label, old, old_net, new, new_net):
        index = len(self.queries)
        first_inputs, first = self.cone(old, old_net, "out")
        second_inputs, second = self.cone(new, new_net, "out")
        inputs = " ".join(sorted(first_inputs | second_inputs))
        for side, body in (("old", first), ("new", second)):
            with open(f"{self.folder}/{index}_{side}.blif", "w") as blif:
                blif.write(f".model cone\n.inputs {inputs}\n.outputs out\n{body}")
        self.queries.append((label, first_inputs == second_inputs))

    def run(self):
        script = []
        for index, (label, same_leaves) in enumerate(self.queries):
            script.append(f"cec -T 60 {self.folder}/{index}_old.blif {self.folder}/{index}_new.blif")
        with open(f"{self.folder}/cec.abc", "w") as handle:
            handle.write("\n".join(script) + "\n")
        result = subprocess.run(["yosys-abc", "-F", f"{self.folder}/cec.abc"], capture_output=True, text=True,
                                timeout=3600)
        verdicts = re.findall(r"Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", result.stdout)
        if len(verdicts) != len(self.queries):
            fail(f"ABC gave {len(verdicts)} verdicts for {len(self.queries)} cones: {result.stdout[-300:]}")
        answers = {}
        for (label, same_leaves), verdict in zip(self.queries, verdicts):
            if verdict == "UNDECIDED":
                fail(f"ABC could not decide {label}")
            answers[label] = "unchanged" if verdict == "equivalent" else "changed"
        return answers


def truth_table(text, pins):
    rows = []
    for minterm in range(1 << len(pins)):
        values = {pin: (-1 if (minterm >> index) & 1 else 0) for index, pin in enumerate(pins)}
        if evaluate(text, values) & 1:
            rows.append("".join("1" if (minterm >> index) & 1 else "0" for index in range(len(pins))))
    return rows


def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self, data):
        self.instances = data["instances"]
        self.ports = data["ports"]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, instance in self.instances.items():
            for pin in instance["outputs"]:
                self.driver[instance["pins"][pin]] = (name, pin)
            for pin in instance["inputs"]:
                self.loads[instance["pins"][pin]].append((name, pin))
        self.memo = {}
        self.pairing = {}

    def leaf_name(self, name):
        name = self.pairing.get(name, name)
        return name.split("$")[0]

    # bit-parallel value of a net over random leaf values, the same for a leaf of the same name in both
    def value(self, net, width, values):
        if net in values:
            return values[net]
        mask = (1 << width) - 1
        if re.match(r"^\d+'[hbd]", net):
            result = mask if net.endswith("1") else 0
        elif net not in self.driver:
            result = leaf_value("port:" + net, width)
        else:
            name, pin = self.driver[net]
            instance = self.instances[name]
            if instance["sequential"]:
                result = leaf_value(f"reg:{self.leaf_name(name)}/{pin}", width)
            else:
                text = instance["functions"].get(pin)
                if text is None:
                    fail(f"{instance['master']} has no function for {pin}")
                inputs = {input_pin: self.value(instance["pins"][input_pin], width, values)
                          for input_pin in instance["inputs"]}
                result = evaluate(text, inputs) & mask
        values[net] = result
        return result

    # structure of a net: registers, macros and ports are leaves by name
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if re.match(r"^\d+'[hbd]", net):
            result = "const:" + net
        elif net in self.ports and self.ports[net] == "input":
            result = "port:" + net
        elif net not in self.driver:
            result = "open:" + net
        else:
            name, pin = self.driver[net]
            instance = self.instances[name]
            if instance["sequential"]:
                result = f"reg:{self.leaf_name(name)}/{pin}"
            else:
                parts = [function_of(instance["master"]), pin]
                for input_pin in sorted(instance["inputs"]):
                    parts.append(f"{input_pin}={self.signature(instance['pins'][input_pin])}")
                result = "h:" + hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = result
        return result

    def register_inputs(self, name):
        instance = self.instances[name]
        return {pin: self.signature(instance["pins"][pin]) for pin in sorted(instance["inputs"])}


def pair_unnamed(old, new):
    # registers that synthesis left unnamed (state registers) are paired within their clock by the named
    # registers that their outputs reach, since their own inputs may be what the patch changed
    def unnamed(netlist):
        return [name for name, instance in netlist.instances.items()
                if instance["sequential"] and re.match(r"^_\d+_$", name)]

    def reach(netlist, name):
        found = set()
        seen = set()
        todo = [netlist.instances[name]["pins"][pin] for pin in netlist.instances[name]["outputs"]]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                instance = netlist.instances[load]
                if instance["sequential"]:
                    if not re.match(r"^_\d+_$", load):
                        found.add(load)
                else:
                    todo.extend(instance["pins"][output] for output in instance["outputs"])
        return found

    def clock(netlist, name):
        return netlist.instances[name]["pins"].get("CLK")

    pairs = {}
    old_unnamed = unnamed(old)
    new_unnamed = unnamed(new)
    for domain in sorted({clock(old, name) for name in old_unnamed} | {clock(new, name) for name in new_unnamed}):
        olds = [name for name in old_unnamed if clock(old, name) == domain]
        news = [name for name in new_unnamed if clock(new, name) == domain]
        if len(olds) != len(news):
            fail(f"{len(olds)} unnamed registers on {domain} in the frozen netlist and {len(news)} in the new one")
        old_reach = {name: reach(old, name) for name in olds}
        new_reach = {name: reach(new, name) for name in news}
        best = None
        for order in itertools.permutations(olds):
            score = sum(len(new_reach[a] & old_reach[b]) / max(1, len(new_reach[a] | old_reach[b]))
                        for a, b in zip(news, order))
            if best is None or score > best[0]:
                best = (score, order)
        for a, b in zip(news, best[1]):
            overlap = len(new_reach[a] & old_reach[b]) / max(1, len(new_reach[a] | old_reach[b]))
            if len(news) > 1 and overlap < 0.5:
                fail(f"unnamed register {a} matches {b} on only {overlap:.0%} of the registers it reaches")
            pairs[a] = b
            print(f"eco1_plan: unnamed {a} paired with {b} ({overlap:.0%} of {len(new_reach[a])} registers reached)")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the frozen synthesis")
    parser.add_argument("new", help="netlist of the patched synthesis")
    parser.add_argument("--lib", required=True, help="folder of the run-time Liberty copies")
    parser.add_argument("--width", type=int, default=4096, help="random values per leaf")
    parser.add_argument("--aliases", required=True, help="registers that the two syntheses merged differently")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libs = [path for path in glob.glob(f"{args.lib}/*.lib") if "_SS_" in path or "fakeram" in path]
    liberty = read_liberty(libs)
    old = Netlist(read_netlist(args.old, liberty))
    new = Netlist(read_netlist(args.new, liberty))
    new.pairing = pair_unnamed(old, new)

    # registers by name without the cell-type suffix that synthesis appends
    def registers(netlist):
        found = {}
        for name, instance in netlist.instances.items():
            if instance["sequential"]:
                base = netlist.leaf_name(name)
                if base in found:
                    fail(f"two registers named {base}")
                found[base] = name
        return found
    old_registers = registers(old)
    new_registers = registers(new)

    # registers that synthesis merged differently in the two netlists: each alias names a register that only
    # the patched netlist has and the equal register that only the frozen one has, which the database keeps
    for line in open(args.aliases):
        line = line.split("#")[0].strip()
        if not line:
            continue
        new_base, old_base = [part.strip() for part in line.split("=")]
        if new_base not in new_registers or old_base not in old_registers or old_base in new_registers:
            fail(f"alias {line} does not name a register of each netlist")
        print(f"eco1_plan: {new_base} of the patched netlist is read as {old_base} of the frozen one")
        new.pairing[new_registers[new_base]] = old_registers[old_base]
    new.memo = {}
    new_registers = registers(new)

    # next state of every register of the changed units, by simulation
    old_values = {}
    new_values = {}
    changed = []
    added = []
    prover = Prover(args.out + ".cones")
    for base in sorted(new_registers):
        if not base.startswith(UNITS):
            continue
        if base not in old_registers:
            added.append(base)
            continue
        old_instance = old.instances[old_registers[base]]
        new_instance = new.instances[new_registers[base]]
        if function_of(old_instance["master"]) != function_of(new_instance["master"]):
            changed.append(base)
            continue
        for pin in sorted(new_instance["inputs"]):
            if pin not in old_instance["pins"]:
                changed.append(base)
                break
            if old.value(old_instance["pins"][pin], args.width, old_values) != \
                    new.value(new_instance["pins"][pin], args.width, new_values):
                changed.append(base)
                break
        else:
            for pin in sorted(new_instance["inputs"]):
                prover.ask((base, pin), old, old_instance["pins"][pin], new, new_instance["pins"][pin])
    # the rest, which random values did not tell apart, is proved equal or shown to differ
    answers = prover.run()
    proved = sum(1 for answer in answers.values() if answer == "unchanged")
    for (base, pin), answer in sorted(answers.items()):
        if answer == "changed" and base not in changed:
            changed.append(base)
    changed.sort()
    print(f"eco1_plan: {len(answers)} register inputs given to ABC, {proved} proved unchanged")
    removed = sorted(base for base in old_registers if base.startswith(UNITS) and base not in new_registers)
    # synthesis may merge a register with an equal one in one netlist and not in the other; the database
    # keeps its copy, whose cone is unchanged, and the new cones read the one that the patched netlist kept
    for base in removed:
        print(f"eco1_plan: {base} is merged away in the patched netlist and kept in the database")

    # nets of the frozen netlist by structure, for reuse of logic that the patch leaves alone
    for netlist in (old, new):
        netlist.memo = {}
    old_by_signature = {}
    for net in old.driver:
        signature = old.signature(net)
        if signature.startswith("h:"):
            old_by_signature.setdefault(signature, net)

    # cone of every changed or new register's inputs, down to registers, ports, macros and reused nets
    cells = {}
    reused = {}
    leaves = {}
    def build(net):
        signature = new.signature(net)
        if signature.startswith("h:") and signature in old_by_signature:
            reused[net] = old_by_signature[signature]
            return
        if not signature.startswith("h:"):
            leaves[net] = signature
            return
        name, pin = new.driver[net]
        if name in cells:
            return
        cells[name] = new.instances[name]
        for input_pin in cells[name]["inputs"]:
            build(cells[name]["pins"][input_pin])

    for base in changed + added:
        instance = new.instances[new_registers[base]]
        for pin in instance["inputs"]:
            build(instance["pins"][pin])

    # a leaf register must exist in the database under its frozen name, or be one of the new ones
    for net, signature in leaves.items():
        if signature.startswith("reg:"):
            base = signature[4:].split("/")[0]
            if base not in old_registers and base not in added:
                fail(f"the new logic reads register {base}, which the frozen netlist does not have")

    def leaf_instance(signature):
        base, pin = signature[4:].split("/")
        return {"instance": old_registers.get(base, new_registers.get(base)), "pin": pin, "new": base in added}

    plan = {
        "added": {base: {"name": new_registers[base], "master": new.instances[new_registers[base]]["master"],
                         "pins": new.instances[new_registers[base]]["pins"]} for base in added},
        "changed": {base: {"name": old_registers[base],
                           "pins": {pin: new.instances[new_registers[base]]["pins"][pin]
                                    for pin in new.instances[new_registers[base]]["inputs"]}}
                    for base in changed},
        "cells": {name: {"master": cell["master"], "pins": cell["pins"], "outputs": cell["outputs"]}
                  for name, cell in sorted(cells.items())},
        "reused": reused,
        "leaves": {net: (leaf_instance(signature) if signature.startswith("reg:") else {"signature": signature})
                   for net, signature in sorted(leaves.items())},
    }
    # where each net of the frozen netlist that the new logic reads is found in the database
    old_nets = set(reused.values())
    old_nets |= {signature[5:] for signature in leaves.values() if signature.startswith("port:")}
    plan["old_nets"] = {}
    for net in sorted(old_nets):
        driver = old.driver.get(net)
        plan["old_nets"][net] = {"driver": list(driver) if driver else None,
                                 "function": function_of(old.instances[driver[0]]["master"]) if driver else None,
                                 "loads": sorted(list(load) for load in old.loads.get(net, []))}
    for net, signature in leaves.items():
        if signature.startswith(("open:", "const:")):
            fail(f"the new logic reads {net}, which nothing drives ({signature})")
    json.dump(plan, open(args.out, "w"), indent=1, sort_keys=True)

    counts = collections.Counter(function_of(cell["master"]) for cell in cells.values())
    units = collections.Counter(base.split(".")[0] for base in changed)
    print(f"eco1_plan: {len(added)} registers added, {len(changed)} changed "
          f"({', '.join(f'{unit} {count}' for unit, count in sorted(units.items()))})")
    print(f"eco1_plan: {len(cells)} cells in the new cones, {len(reused)} nets reused, {len(leaves)} leaves")
    print("eco1_plan: most used " + ", ".join(f"{name} {count}" for name, count in counts.most_common(8)))
    print("eco1_plan: changed " + " ".join(sorted({re.sub(r"\[\d+\]", "[*]", base) for base in changed})))


if __name__ == "__main__":
    main()
