import collections
import csv
import re
import sys

import odb

sys.path.insert(0, "flow")
from picture_units import PHYSICAL_CELLS, cell_units

odb_path, out_path = sys.argv[1], sys.argv[2]
CLOCK_PORTS = ("core_clk", "fabric_clk")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
UNIT_NAMES = {"combine": "combine", "demapper": "demapper", "sequencer": "sequencer", "sample_if": "sample interface",
              "llr_if": "LLR interface", "regs": "AHB register file", "core_cfg": "core configuration"}


def unit_name(name):
    if "." not in name or name.startswith(("clkbuf", "clkload", "clkinv")):
        return None
    first = name.split(".")[0]
    if first.startswith("lane["):
        return "lanes"
    if first == "read_mapper" or name.startswith("llr_if.mapper."):
        return "soft mappers"
    return UNIT_NAMES.get(first, "other")


db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
cells, named, unit_of = cell_units(block, unit_name)

# clock network from the ports
# buffers, inverters and gates whose outputs all lie on the network are clock cells, as in the power report;
# registers and macros end it
clock_cell = {}
clock_gate = {}
sink_gate = {}
sink_domain = {}
frontier = [(block.findBTerm(port).getNet(), port, "") for port in CLOCK_PORTS]
seen = set()
while frontier:
    net, domain, gate = frontier.pop()
    if net is None or net.getId() in seen:
        continue
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or REGISTER.match(master):
            sink_gate[inst.getId()] = gate
            sink_domain[inst.getId()] = domain
            continue
        if GATE.match(master) and iterm.getMTerm().getName() != "CLK":
            continue
        clock_cell[inst.getId()] = domain
        clock_gate[inst.getId()] = gate
        below = inst.getName().replace("\\", "") if GATE.match(master) else gate
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                frontier.append((output.getNet(), domain, below))

# a leaf clock cell drives registers or macros only
leaf = set()
for inst in block.getInsts():
    if inst.getId() not in clock_cell or GATE.match(inst.getMaster().getName()):
        continue
    sinks = [iterm.getInst().getId() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()
             for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
    if sinks and all(sink in sink_gate for sink in sinks):
        leaf.add(inst.getId())

with open(out_path, "w", newline="") as out:
    table = csv.writer(out, delimiter="\t", lineterminator="\n")
    table.writerow(["instance", "cell", "group", "unit", "flavour", "domain", "gate", "leaf"])
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.getName().startswith(PHYSICAL_CELLS):
            continue
        key = inst.getId()
        flavour = FLAVOUR.search(master.getName())
        if master.isBlock():
            group, unit, flavour = "macros", unit_name(name) or "other", "macro"
        elif key in clock_cell:
            group, unit, flavour = "clock network", "clock tree", flavour.group(1)
        else:
            group = "registers" if REGISTER.match(master.getName()) or GATE.match(master.getName()) else "combinational"
            unit, flavour = unit_of.get(key, "other"), flavour.group(1)
        domain = sink_domain.get(key, clock_cell.get(key, ""))
        gate = sink_gate.get(key, clock_gate.get(key, ""))
        if group == "clock network" and GATE.match(master.getName()):
            gate = name
        table.writerow([name, master.getName(), group, unit, flavour, domain, gate, int(key in leaf)])

# gates and their nets, for the open share in simulation
with open(out_path.replace(".tsv", "_gates.tsv"), "w", newline="") as out:
    table = csv.writer(out, delimiter="\t", lineterminator="\n")
    table.writerow(["gate", "cell", "domain", "clock_net", "enable_net", "gated_net"])
    for inst in block.getInsts():
        if not GATE.match(inst.getMaster().getName()):
            continue
        nets = {iterm.getMTerm().getName(): iterm.getNet().getName() if iterm.getNet() else ""
                for iterm in inst.getITerms()}
        table.writerow([inst.getName().replace("\\", ""), inst.getMaster().getName(),
                        clock_cell.get(inst.getId(), ""), nets.get("CLK", ""), nets.get("ENA", ""),
                        nets.get("GCLK", "")])

counts = collections.Counter(row for row in sink_gate.values())
print(f"power cells: {len(cells)} cells, {len(clock_cell)} clock cells, {len(sink_gate)} clock sinks, "
      f"{counts['']} sinks behind no gate")
