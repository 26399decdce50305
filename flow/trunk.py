# Clock trunk jogs, on the routed block before fill.
#
# The specification's layout rules put the clock trunk, from the root through the first branch buffers, on M6
# and M7 only (Plumbago-EQ requirements, layout rules). Detailed routing may still step a trunk wire from one
# M6 track to the next through M5: a short M5 wire between two VIA56, away from every pin. This stage finds
# such jogs on the trunk of each clock port and moves each up to M7 on the nearest M7 track: two
# VIA67 and an M7 wire with the trunk rule, the two M6 ends moved to that track. Every other wire, via and
# patch of the net is written back as it was. A net with a jog in a form that this script does not know stops
# the stage. The router's checker then reads a box around each moved jog; any marker there stops the stage.
#
# Reads STAGE_DIR/trunk_route.odb (or TRUNK_INPUT there), writes STAGE_DIR/trunk.odb and STAGE_DIR/trunk.rpt.
import json
import os
import sys

import odb

stage = os.environ["STAGE_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(stage, os.environ.get("TRUNK_INPUT", "trunk_route.odb")))
block = db.getChip().getBlock()
tech = db.getTech()
M5, M6, M7 = (tech.findLayer(n) for n in ("M5", "M6", "M7"))
VIA56, VIA67 = tech.findVia("VIA56"), tech.findVia("VIA67")
RULE_NAME = "clock_trunk"
CLOCK_PORTS = [clock["port"] for clock in json.loads(open("design.json").read())["clocks"]]
ndr = block.findNonDefaultRule(RULE_NAME)
if ndr is None or VIA56 is None or VIA67 is None:
    sys.exit(f"trunk: rule {RULE_NAME}, VIA56 or VIA67 not found")
rule6, rule7 = ndr.getLayerRule(M6), ndr.getLayerRule(M7)
if rule6 is None or rule7 is None:
    sys.exit(f"trunk: rule {RULE_NAME} has no M6 or M7 width")
grid7 = block.findTrackGrid(M7)
tracks7 = sorted(grid7.getGridX())
if not tracks7:
    sys.exit("trunk: no M7 tracks")

# bad input of the check that follows (make check-trunk-bad): every jog goes to this M7 track, in DBU
FORCED_TRACK = int(os.environ["TRUNK_FORCE_TRACK"]) if os.environ.get("TRUNK_FORCE_TRACK") else None

D = odb.dbWireDecoder


def decode(wire):
    """Paths of a wire: dicts of layer, type, rule, junction and items [kind, ...]."""
    paths = []
    dec = D()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return paths
        if op == D.PATH:
            paths.append({"layer": dec.getLayer(), "type": dec.getWireType(), "rule": None, "jct": None,
                          "items": []})
        elif op == D.JUNCTION:
            paths.append({"layer": dec.getLayer(), "type": dec.getWireType(), "rule": None,
                          "jct": dec.getJunctionValue(), "items": []})
        elif op == D.RULE:
            paths[-1]["rule"] = dec.getRule()
        elif op == D.POINT:
            x, y = dec.getPoint()
            paths[-1]["items"].append(["P", x, y, dec.getJunctionId()])
        elif op == D.POINT_EXT:
            # kept so that the net can be searched; a net with such a point is never rewritten
            x, y, ext = dec.getPoint_ext()
            paths[-1]["items"].append(["PE", x, y, dec.getJunctionId(), ext])
        elif op == D.TECH_VIA:
            paths[-1]["items"].append(["TV", dec.getTechVia(), dec.getJunctionId()])
        elif op == D.VIA:
            paths[-1]["items"].append(["V", dec.getVia(), dec.getJunctionId()])
        elif op == D.RECT:
            j = dec.getJunctionId()
            paths[-1]["items"].append(["R", [wire.getData(j + k) for k in range(4)]])
        elif op == D.ITERM:
            paths[-1]["items"].append(["IT", dec.getITerm()])
        elif op == D.BTERM:
            paths[-1]["items"].append(["BT", dec.getBTerm()])
        else:
            # SHORT, VWIRE: not written by the detailed router; refuse rather than guess
            raise RuntimeError(f"wire opcode {op} is not handled")


def encode(net, paths):
    if any(it[0] == "PE" for p in paths for it in p["items"]):
        raise RuntimeError("the net has points with their own extension, which this script does not rewrite")
    wire = net.getWire()
    odb.dbWire.destroy(wire)
    wire = odb.dbWire.create(net)
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    ids = {}
    for p in paths:
        if p["jct"] is None:
            if p["rule"] is None:
                enc.newPath(p["layer"], p["type"])
            else:
                enc.newPath(p["layer"], p["type"], p["rule"])
        else:
            if p["rule"] is None:
                enc.newPath(ids[p["jct"]], p["type"])
            else:
                enc.newPath(ids[p["jct"]], p["type"], p["rule"])
        for it in p["items"]:
            kind = it[0]
            if kind == "P":
                new = enc.addPoint(it[1], it[2])
                ids[it[3]] = new
            elif kind == "TV":
                ids[it[2]] = enc.addTechVia(it[1])
            elif kind == "V":
                ids[it[2]] = enc.addVia(it[1])
            elif kind == "R":
                enc.addRect(*it[1])
            elif kind == "IT":
                enc.addITerm(it[1])
            elif kind == "BT":
                enc.addBTerm(it[1])
    enc.end()


def points(p):
    return [(it[1], it[2]) for it in p["items"] if it[0] in ("P", "PE")]


def is_segment(p, layer):
    return p["layer"] == layer and len(p["items"]) == 2 and all(it[0] == "P" for it in p["items"])


def is_via(p, layer, via):
    return (p["layer"] == layer and len(p["items"]) == 2 and p["items"][0][0] == "P"
            and p["items"][1][0] == "TV" and p["items"][1][1] == via)


def find_jogs(paths):
    """M5 segments whose two ends each meet only a VIA56 up to M6 and an M6 segment."""
    jogs = []
    for i, p in enumerate(paths):
        if p["jct"] is not None or not is_segment(p, M5):
            continue
        (x1, y1), (x2, y2) = points(p)
        if x1 != x2:
            continue
        ok = True
        for end in ((x1, y1), (x2, y2)):
            touching = [k for k, q in enumerate(paths) if k != i and end in points(q)]
            vias = [k for k in touching if is_via(paths[k], M5, VIA56)]
            wires6 = [k for k in touching if is_segment(paths[k], M6)]
            if len(vias) != 1 or len(wires6) != 1 or len(touching) != 2:
                ok = False
        if ok:
            jogs.append(i)
    return jogs


# M7 shapes that a moved jog must clear: obstructions (the reserved tracks), the supply via stacks and the
# routed wire of every other net, gathered once when the first jog is found
blockages7 = None


def m7_blockages(own):
    found = [(box.xMin(), box.yMin(), box.xMax(), box.yMax(), None) for box in
             (obstruction.getBBox() for obstruction in block.getObstructions())
             if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7"]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        if via is not None and "M7" in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                            found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net))
                    elif box.getTechLayer().getName() == "M7":
                        found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net))
            continue
        if net.getWire() is None:
            continue
        walk = odb.dbWirePathItr()
        walk.begin(net.getWire())
        path = odb.dbWirePath()
        while walk.getNextPath(path):
            item = odb.dbWirePathShape()
            while walk.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None or via.getName() not in ("VIA67", "VIA78"):
                        continue
                elif item.layer.getName() != "M7":
                    continue
                found.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), net))
    return found


def blocked7(net, track, y_low, y_high):
    global blockages7
    if blockages7 is None:
        blockages7 = m7_blockages(net)
    reach = rule7.getWidth() // 2 + rule7.getSpacing()
    return any(x1 < track + reach and track - reach < x2 and y1 < y_high + reach and y_low - reach < y2
               and owner != net for x1, y1, x2, y2, owner in blockages7)


def move_jog(net, paths, i):
    (x, y1), (_, y2) = points(paths[i])
    ends = {(x, y1), (x, y2)}
    wires6 = [k for k, q in enumerate(paths) if is_segment(q, M6) and ends & set(points(q))]
    candidates = sorted(tracks7, key=lambda t: abs(t - x))[:8]
    if FORCED_TRACK is not None:
        candidates = [FORCED_TRACK]
    for track in candidates:
        ok = FORCED_TRACK is not None or not blocked7(net, track, min(y1, y2), max(y1, y2))
        for k in wires6:
            pts = [(track, py) if (px, py) in ends else (px, py) for px, py in points(paths[k])]
            if pts[0] == pts[1]:
                ok = False
        if ok:
            break
    else:
        raise RuntimeError(f"no M7 track near x {x} keeps both M6 ends")
    for k in wires6:
        for it in paths[k]["items"]:
            if (it[1], it[2]) in ends:
                it[1] = track
    for k, q in enumerate(paths):
        if is_via(q, M5, VIA56) and points(q)[0] in ends:
            px, py = points(q)[0]
            q["layer"], q["rule"] = M6, rule6
            q["items"][0][1] = track
            q["items"][1][1] = VIA67
    p = paths[i]
    p["layer"], p["rule"] = M7, rule7
    for it in p["items"]:
        it[1] = track
    return x, track, min(y1, y2), max(y1, y2)


def driven_nets(nets):
    """Nets driven by the cells that the given nets feed."""
    out = []
    for net in nets:
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            for other in iterm.getInst().getITerms():
                if other.isOutputSignal() and other.getNet() is not None and other.getNet() not in out:
                    out.append(other.getNet())
    return out


# each clock's trunk: the port net, the root net driven by the cell on the port, and the nets driven by the root
# net's loads, which reach the first branch buffers. The SRAM feed wires also carry the trunk's rule but
# are not trunk, so they are left as routed.
trunk = []
for clock_port in CLOCK_PORTS:
    port = block.findBTerm(clock_port)
    if port is None or port.getNet() is None:
        sys.exit(f"trunk: no connected {clock_port} port")
    root_nets = driven_nets([port.getNet()])
    branch_nets = [n for n in driven_nets(root_nets) if n not in root_nets]
    if not root_nets or not branch_nets:
        sys.exit(f"trunk: the trunk from {clock_port} could not be traced to a branch level")
    trunk += [port.getNet()] + root_nets + branch_nets
print("trunk nets: " + " ".join(n.getName() for n in trunk))

report = []
moved = []
for net in trunk:
    if net.getWire() is None:
        continue
    try:
        paths = decode(net.getWire())
        jogs = find_jogs(paths)
        if not jogs:
            continue
        boxes = [move_jog(net, paths, i) for i in jogs]
        encode(net, paths)
    except RuntimeError as err:
        sys.exit(f"trunk: {net.getName()}: {err}")
    for x, track, ya, yb in boxes:
        report.append(f"{net.getName()}: M5 jog at x {x / 1000:.3f} um, y {ya / 1000:.3f} to {yb / 1000:.3f} um "
                      f"moved to M7 at x {track / 1000:.3f} um")
        moved.append((net.getName(), x, track, ya, yb))
    again = find_jogs(decode(net.getWire()))
    if again:
        sys.exit(f"trunk: {net.getName()} still has {len(again)} M5 jog(s) after the move")

with open(os.path.join(stage, "trunk.rpt"), "w") as out:
    out.write(f"trunk jogs moved from M5 to M7: {len(moved)}\n")
    for line in report:
        out.write(line + "\n")
with open(os.path.join(stage, "trunk_boxes.txt"), "w") as out:
    for name, x, track, ya, yb in moved:
        out.write(f"{name} {min(x, track) - 2000} {ya - 2000} {max(x, track) + 2000} {yb + 2000}\n")
print(open(os.path.join(stage, "trunk.rpt")).read(), end="")
odb.write_db(db, os.path.join(stage, "trunk.odb"))
