import argparse
import collections
import json
import math
import re
import sys

import odb

UNITS = ("sequencer.", "core_cfg.", "regs.")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"eco1_apply: FAIL {message}")
    sys.exit(1)


def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


parser = argparse.ArgumentParser()
parser.add_argument("start", help="routed database of the frozen release")
parser.add_argument("plan", help="cones and registers from eco1_plan.py")
parser.add_argument("--chains", required=True, help="scan chain record of the frozen release")
parser.add_argument("--out", required=True, help="database with the new logic, not yet placed")
parser.add_argument("--out-chains", required=True)
parser.add_argument("--removed", required=True, help="list of start cells that the patch removes")
parser.add_argument("--new-cells", required=True, help="list of the cells and flops that the patch adds")
parser.add_argument("--start-record", required=True, help="prefix of the records of the start's cells and nets")
parser.add_argument("--changed-nets", required=True, help="list of nets that the patch creates or whose pins it changes")
args = parser.parse_args(sys.argv[1:])

plan = json.load(open(args.plan))
db = odb.dbDatabase.create()
odb.read_db(db, args.start)
block = db.getChip().getBlock()


# the start as it was: every cell with its master and place, every net with its pins
def net_pins(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())


start_nets = {net.getName(): net_pins(net) for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}
with open(args.start_record + "_cells.txt", "w") as record:
    for instance in block.getInsts():
        x, y = instance.getLocation()
        record.write(f"{instance.getName()} {instance.getMaster().getName()} {x} {y} {instance.getOrient()}\n")


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


# the database escapes the brackets of instance names that the netlist writes plainly
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_net(instance_name, pin):
    instance = block.findInst(db_name(instance_name))
    if instance is None:
        return None
    iterm = instance.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def location(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def is_register(instance):
    name = instance.getMaster().getName()
    return name.startswith(("SDFH", "DFF", "ASYNC")) or instance.getMaster().isBlock()


# nets of the database for the nets of the patched netlist
net_of = {}


def database_net(old_name):
    # a net that the frozen netlist has is found on its driver's pin, or failing that on a pin that it loads,
    # which sees the same value through any buffers that repair added
    facts = plan["old_nets"][old_name]
    driver = facts["driver"]
    if driver:
        instance = block.findInst(db_name(driver[0]))
        if instance is not None and function_of(instance.getMaster().getName()) == facts["function"]:
            net = instance.findITerm(driver[1]).getNet()
            if net is not None:
                return net
    for load, pin in facts["loads"]:
        net = pin_net(load, pin)
        if net is not None:
            return net
    if driver is None:
        bterm = block.findBTerm(old_name)
        if bterm is not None and bterm.getNet() is not None:
            return bterm.getNet()
    fail(f"net {old_name} of the frozen netlist is not found in the database")


for net, old_name in plan["reused"].items():
    net_of[net] = database_net(old_name)

for net, leaf in plan["leaves"].items():
    if "instance" in leaf:
        if leaf["new"]:
            continue
        found = pin_net(leaf["instance"], leaf["pin"])
        if found is None:
            fail(f"register {leaf['instance']} pin {leaf['pin']} is not found in the database")
        net_of[net] = found
    elif leaf["signature"].startswith("port:"):
        net_of[net] = database_net(leaf["signature"][5:])
    else:
        fail(f"leaf {net} has no source in the database: {leaf}")

# new flops, as scan flops like every flop of the block
added = []
for base, facts in sorted(plan["added"].items()):
    match = re.match(r"^DFFHQNx([12])_ASAP7_75t_(.*)$", facts["master"])
    if not match:
        fail(f"new register {base} is a {facts['master']}, which has no scan twin")
    flop = odb.dbInst_create(block, master(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"), db_name(facts["name"]))
    added.append(flop)
    qn = facts["pins"]["QN"]
    net_of[qn] = odb.dbNet_create(block, f"eco1_{qn.strip('_')}")
    flop.findITerm("QN").connect(net_of[qn])

# cone cells
cells = []
for name, facts in sorted(plan["cells"].items()):
    cell = odb.dbInst_create(block, master(facts["master"]), f"eco1_{name.strip('_')}")
    cells.append(cell)
    for pin in facts["outputs"]:
        net = facts["pins"][pin]
        if net in net_of:
            fail(f"net {net} of the patched netlist has two drivers")
        net_of[net] = odb.dbNet_create(block, f"eco1_{net.strip('_')}")
        cell.findITerm(pin).connect(net_of[net])

for name, facts in sorted(plan["cells"].items()):
    cell = block.findInst(f"eco1_{name.strip('_')}")
    for pin, net in facts["pins"].items():
        if pin in facts["outputs"]:
            continue
        if net not in net_of:
            fail(f"input {name}/{pin} reads {net}, which has no source")
        cell.findITerm(pin).connect(net_of[net])

for base, facts in sorted(plan["added"].items()):
    flop = block.findInst(db_name(facts["name"]))
    flop.findITerm("D").connect(net_of[facts["pins"]["D"]])

# changed registers take their inputs from the new cones
moved_inputs = 0
for base, facts in sorted(plan["changed"].items()):
    register = block.findInst(db_name(facts["name"]))
    if register is None:
        fail(f"changed register {facts['name']} is not in the database")
    for pin, net in facts["pins"].items():
        if pin == "CLK":
            continue
        iterm = register.findITerm(pin)
        if iterm.getNet() is not None and iterm.getNet().getName() == net_of[net].getName():
            continue
        iterm.disconnect()
        iterm.connect(net_of[net])
        moved_inputs += 1

# sweep
# a gate whose outputs reach nothing any more is removed, and so on back through its cone
removed = []
seen_dead = set()


def dead(instance):
    master_name = instance.getMaster().getName()
    if is_register(instance) or master_name.startswith(PHYSICAL) or master_name.startswith("ICG"):
        return False
    if instance.getName().startswith("eco1_"):
        return False
    outputs = [iterm for iterm in instance.getITerms() if iterm.isOutputSignal()]
    if not outputs:
        return False
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        if net.getBTerms():
            return False
        for other in net.getITerms():
            if other.isInputSignal():
                return False
    return True


todo = collections.deque()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads and not net.getBTerms():
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                todo.append(iterm.getInst())
while todo:
    instance = todo.popleft()
    if instance.getName() in seen_dead or not dead(instance):
        continue
    seen_dead.add(instance.getName())
    inputs = [iterm.getNet() for iterm in instance.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    outputs = [iterm.getNet() for iterm in instance.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    removed.append(instance.getName())
    odb.dbInst_destroy(instance)
    for net in outputs:
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
    for net in inputs:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                todo.append(iterm.getInst())

# first places: each new cell at the mean of the placed pins around it, in a few rounds
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
new_cells = added + cells
place = {}
for _ in range(8):
    for cell in new_cells:
        points = []
        for iterm in cell.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() == cell.getName():
                    continue
                if neighbour.getName() in place:
                    points.append(place[neighbour.getName()])
                elif neighbour.isPlaced():
                    points.append(location(neighbour))
        if points:
            place[cell.getName()] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
for cell in new_cells:
    if cell.getName() not in place:
        fail(f"new cell {cell.getName()} has no placed neighbour")
    x, y = place[cell.getName()]
    x = min(max(int(x), core.xMin()), core.xMax() - cell.getMaster().getWidth())
    y = min(max(int(y), core.yMin()), core.yMax() - cell.getMaster().getHeight())
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")


# clock, scan enable and chain of each new flop
def root_port(net):
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return ""
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        if source is None or source.getNet() is None:
            return ""
        net = source.getNet()
    return ""


flops = [instance for instance in block.getInsts()
         if instance.getMaster().getName().startswith("SDFH") and instance.getName() not in
         {flop.getName() for flop in added}]
domain_of = {}
for flop in flops:
    domain_of[flop.getName()] = root_port(flop.findITerm("CLK").getNet())

chains = []
current = None
for line in open(args.chains):
    if line.startswith("chain "):
        _, bit, clock, scan_in, scan_out, count = line.split()
        current = {"bit": int(bit), "clock": clock, "scan_in": scan_in, "scan_out": scan_out, "flops": []}
        chains.append(current)
    elif line.strip():
        current["flops"].append(line.strip())
for chain in chains:
    for name in chain["flops"]:
        if domain_of.get(name) != chain["clock"]:
            fail(f"chain {chain['bit']} on {chain['clock']} holds {name} of {domain_of.get(name)}")
position = {name: (chain, index) for chain in chains for index, name in enumerate(chain["flops"])}

hooks = []
LEAF_NEW_SINKS = 3
added_sinks = collections.Counter()
for flop in added:
    name = flop.getName()
    unit = name.split(".")[0] + "."
    clock = plan["added"][name.replace("\\", "").split("$")[0]]["pins"]["CLK"]
    x, y = location(flop)

    # nearest flop of the same unit and clock gives the leaf clock net
    # nearest flop of the same unit and clock gives the leaf clock net, and no leaf takes more than a few
    # new sinks, so that its arrival moves by a few ps at most
    peers = [other for other in flops if other.getName().startswith(unit) and domain_of[other.getName()] == clock
             and added_sinks[other.findITerm("CLK").getNet().getName()] < LEAF_NEW_SINKS]
    if not peers:
        fail(f"no flop of {unit} on {clock} with room on its leaf for {name}")
    peer = min(peers, key=lambda other: math.dist(location(other), (x, y)))
    leaf = peer.findITerm("CLK").getNet()
    flop.findITerm("CLK").connect(leaf)
    added_sinks[leaf.getName()] += 1

    # nearest chain flop of the same domain, which the new flop is put ahead of; a synchronizer's second
    # stage keeps its first stage as its only source
    stitched = [other for other in flops if other.getName() in position and domain_of[other.getName()] == clock
                and "sync" not in other.getName()
                and "sync" not in (position[other.getName()][0]["flops"][position[other.getName()][1] - 1]
                                   if position[other.getName()][1] > 0 else "")]
    follower = min(stitched, key=lambda other: math.dist(location(other), (x, y)))
    flop.findITerm("SE").connect(follower.findITerm("SE").getNet())
    scan_in = follower.findITerm("SI")
    incoming = scan_in.getNet()
    scan_in.disconnect()
    flop.findITerm("SI").connect(incoming)
    scan_in.connect(flop.findITerm("QN").getNet())
    chain, index = position[follower.getName()]
    chain["flops"].insert(index, name)
    position = {other: (each, number) for each in chains for number, other in enumerate(each["flops"])}
    flops.append(flop)
    domain_of[name] = clock
    hooks.append((name, peer.getName(), follower.getName(), chain["bit"]))

with open(args.out_chains, "w") as record:
    for chain in chains:
        record.write(f"chain {chain['bit']} {chain['clock']} {chain['scan_in']} {chain['scan_out']} "
                     f"{len(chain['flops'])}\n")
        for name in chain["flops"]:
            record.write(f"  {name}\n")

with open(args.removed, "w") as listing:
    for name in sorted(removed):
        listing.write(f"{name}\n")
with open(args.new_cells, "w") as listing:
    for cell in sorted(new_cells, key=lambda cell: cell.getName()):
        listing.write(f"{cell.getName()} {cell.getMaster().getName()}\n")

with open(args.changed_nets, "w") as listing:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if start_nets.get(net.getName()) != net_pins(net):
            listing.write(f"{net.getName()}\n")
with open(args.start_record + "_nets.txt", "w") as record:
    for name, pins in sorted(start_nets.items()):
        record.write(f"{name} {' '.join(pins)}\n")

odb.write_db(db, args.out)
print(f"eco1_apply: {len(added)} flops and {len(cells)} cone cells added, {moved_inputs} register inputs moved, "
      f"{len(removed)} gates swept")
for leaf, count in sorted(added_sinks.items()):
    print(f"eco1_apply: leaf {leaf} takes {count} new sinks")
for name, peer, follower, bit in hooks:
    print(f"eco1_apply: {name} clocked beside {peer}, ahead of {follower} in chain {bit}")
