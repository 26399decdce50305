#!/usr/bin/env python3

import argparse
import bisect
import json
import math
import shutil
import subprocess
import sys
from pathlib import Path

DESIGN = Path(__file__).resolve().parents[1] / "design.json"
TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("M6", "M7")
PIN_REACH_UM = 2.0
DENSE_PINS = 5
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
RESERVED_LAYERS = ("M6", "M7")
GROUP = 4
RULES = ("clock trunk layers", "padding", "reserved tracks free", "reserved track share")
RUN_LIMIT_S = 3600


def um(value, dbu):
    return f"{value / dbu:.3f}"


class Report:
    def __init__(self):
        self.lines = []
        self.broken = {}
        self.unjudged = {}

    def say(self, text=""):
        self.lines.append(text)

    def heading(self, text):
        self.say()
        self.say(text)
        self.say("-" * len(text))

    def verdict(self, rule, broken=None, unjudged=None):
        if unjudged:
            self.unjudged[rule] = unjudged
            self.say(f"Result: NOT JUDGED, {unjudged}")
        elif broken:
            self.broken[rule] = broken
            self.say(f"Result: FAIL, {broken}")
        else:
            self.say("Result: PASS")


class Shape:
    def __init__(self, kind, boxes, via_name=""):
        # boxes maps a routing layer name to (x1, y1, x2, y2)
        self.kind = kind
        self.boxes = boxes
        self.via_name = via_name


VIA_OUTLINES = {}


def via_boxes(via, x, y):
    key = via.getName()
    if key not in VIA_OUTLINES:
        outline = {}
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            old = outline.get(layer.getName())
            new = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            outline[layer.getName()] = new if old is None else (min(old[0], new[0]), min(old[1], new[1]),
                                                                max(old[2], new[2]), max(old[3], new[3]))
        VIA_OUTLINES[key] = outline
    return {layer: (x + box[0], y + box[1], x + box[2], y + box[3]) for layer, box in VIA_OUTLINES[key].items()}


def wire_shapes(net):
    import odb

    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    boxes = via_boxes(via, item.point.getX(), item.point.getY())
                    shapes.append(Shape("via", boxes, via.getName()))
                else:
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    shapes.append(Shape("wire", {item.layer.getName(): box}))

    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                shapes.append(Shape("via", via_boxes(via, x, y), via.getName()))
            else:
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                shapes.append(Shape("wire", {sbox.getTechLayer().getName(): box}))
    return shapes


def touches(a, b, margin=0):
    return a[0] - margin <= b[2] and b[0] - margin <= a[2] and a[1] - margin <= b[3] and b[1] - margin <= a[3]


def driven_nets(nets):
    found = []
    for net in nets:
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getInst().getMaster().isBlock():
                continue
            for output in iterm.getInst().getITerms():
                next_net = output.getNet() if output.isOutputSignal() else None
                if next_net is not None and next_net.getSigType() == "CLOCK" and next_net not in found:
                    found.append(next_net)
    return found


def low_pieces(shapes, low_layers):
    # low wire and the lower halves of vias, joined where they meet on a low layer; the via that climbs
    # to M6 belongs to its piece, but two pieces under the same M6 wire stay apart
    low = [shape for shape in shapes if any(layer in low_layers for layer in shape.boxes)]
    parent = list(range(len(low)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i, first in enumerate(low):
        for j in range(i + 1, len(low)):
            second = low[j]
            if any(layer in low_layers and layer in second.boxes and touches(box, second.boxes[layer])
                   for layer, box in first.boxes.items()):
                parent[root(i)] = root(j)
    pieces = {}
    for index, shape in enumerate(low):
        pieces.setdefault(root(index), []).append(shape)
    return list(pieces.values())


def describe_piece(piece, low_layers, dbu):
    wires = [(layer, box) for shape in piece if shape.kind == "wire" for layer, box in shape.boxes.items()]
    vias = [shape.via_name for shape in piece if shape.kind == "via"]
    length = sum(max(box[2] - box[0], box[3] - box[1]) - min(box[2] - box[0], box[3] - box[1]) for _, box in wires)
    boxes = [box for shape in piece for layer, box in shape.boxes.items() if layer in low_layers]
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))
    layers = sorted({layer for layer, _ in wires})
    names = f" ({' '.join(sorted(set(vias)))})" if vias else ""
    return (f"{len(wires)} wire(s) on {'/'.join(layers) or 'no layer'} of {length / dbu:.3f} um and "
            f"{len(vias)} via(s){names} within x {um(extent[0], dbu)}..{um(extent[2], dbu)} um, "
            f"y {um(extent[1], dbu)}..{um(extent[3], dbu)} um")


def judge_trunks(block, report):
    rule = RULES[0]
    dbu = block.getDbUnitsPerMicron()
    reach = PIN_REACH_UM * dbu
    tech = block.getTech()
    top_level = min(tech.findLayer(name).getRoutingLevel() for name in TRUNK_LAYERS)
    low_layers = {layer.getName() for layer in tech.getLayers()
                  if layer.getType() == "ROUTING" and layer.getRoutingLevel() < top_level}

    report.heading("Clock trunk layers")
    report.say(f"Rule: the clock trunk, from the root through the first branch buffers, is routed on "
               f"{' and '.join(TRUNK_LAYERS)} only.")
    clock_ports = [clock["port"] for clock in json.loads(DESIGN.read_text())["clocks"]]
    report.say(f"The trunk of each clock port ({', '.join(clock_ports)}) is traced through the netlist. It is the "
               f"port net, the root net driven by the cell on the port, and every net driven by a load of the root "
               f"net. The last of these carry the clock to the inputs of the first branch buffers. Their routed wire "
               f"and vias are judged, and cell pins and routing guides are not.")
    report.say(f"A low piece is a connected group of wire and vias below {TRUNK_LAYERS[0]}. A piece is pin access, "
               f"and not trunk wire, when it touches a pin of the net and lies within {PIN_REACH_UM:.1f} um of that "
               f"pin's outline. That covers the via stack from the trunk layer down to a cell pin and the short "
               f"wire that reaches the pin. Any other low piece, such as a jog between two trunk wires, is trunk "
               f"wire below {TRUNK_LAYERS[0]}.")

    trunk = []
    for clock_port in clock_ports:
        port = block.findBTerm(clock_port)
        if port is None or port.getNet() is None:
            report.verdict(rule, unjudged=f"the block has no connected {clock_port} port")
            return
        port_net = port.getNet()
        root_nets = driven_nets([port_net])
        branch_nets = [net for net in driven_nets(root_nets) if net not in root_nets]
        first_branch = sorted({iterm.getInst().getName() for net in branch_nets for iterm in net.getITerms()
                               if iterm.isInputSignal()})
        report.say()
        report.say(f"{clock_port} port net: {port_net.getName()}")
        report.say(f"{clock_port} root net: {' '.join(net.getName() for net in root_nets) or 'none'}")
        report.say(f"{clock_port} nets driven by loads of the root net: "
                   f"{' '.join(net.getName() for net in branch_nets) or 'none'}")
        report.say(f"{clock_port} loads of those nets, the first branch: {' '.join(first_branch) or 'none'}")
        if not root_nets or not branch_nets:
            report.verdict(rule, unjudged=f"the trunk from {clock_port} could not be traced to a branch level")
            return
        trunk += [port_net] + root_nets + branch_nets

    ruled = sorted(net.getName() for net in block.getNets()
                   if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE)
    traced = sorted(net.getName() for net in trunk)
    if ruled != traced:
        report.say()
        report.say(f"note: the nets with the {TRUNK_RULE} routing rule differ from the traced trunk: "
                   f"{' '.join(ruled) or 'none'}")

    report.say()
    findings = []
    unrouted = []
    for net in trunk:
        shapes = wire_shapes(net)
        if not shapes:
            unrouted.append(net.getName())
            continue
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pins]
        high = sum(1 for shape in shapes if shape.kind == "wire" and not set(shape.boxes) & low_layers)
        access = 0
        farthest = 0
        for piece in low_pieces(shapes, low_layers):
            boxes = [box for shape in piece for layer, box in shape.boxes.items() if layer in low_layers]
            near = [pin for pin in pins if any(touches(box, pin) for box in boxes)]
            distance = min((max(max(pin[0] - box[0], box[2] - pin[2], pin[1] - box[1], box[3] - pin[3], 0)
                                for box in boxes) for pin in near), default=None)
            if distance is not None and distance <= reach:
                access += 1
                farthest = max(farthest, distance)
            else:
                where = "touching a pin but reaching past" if near else "away from every pin, beyond"
                findings.append(f"{net.getName()}: {describe_piece(piece, low_layers, dbu)}, {where} "
                                f"{PIN_REACH_UM:.1f} um")
        report.say(f"{net.getName()}: {high} wires on {' and '.join(TRUNK_LAYERS)}, {access} pin access pieces "
                   f"reaching at most {farthest / dbu:.3f} um beyond their pins")
    for finding in findings:
        report.say(f"trunk wire below {TRUNK_LAYERS[0]}: {finding}")
    if unrouted:
        report.verdict(rule, unjudged=f"no routed wire on {' '.join(unrouted)}")
    elif findings:
        report.verdict(rule, broken=f"{len(findings)} piece(s) of trunk wire below {TRUNK_LAYERS[0]}")
    else:
        report.verdict(rule)


def judge_padding(block, report):
    rule = RULES[1]
    report.heading("Padding")
    report.say(f"Rule: a cell with {DENSE_PINS} or more signal pins has one free site on each side. A site that "
               f"holds only filler, decap or tap cells counts as free, and so does a row end.")

    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        left, bottom = inst.getLocation()
        signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
        physical = master.getName().startswith(PHYSICAL_CELLS)
        rows.setdefault(bottom, []).append((left, left + master.getWidth(), signal_pins >= DENSE_PINS, physical,
                                            inst.getName()))
    if not block.getRows() or not rows:
        report.verdict(rule, unjudged="the block has no rows or no placed cells")
        return
    site = block.getRows()[0].getSite().getWidth()

    unpadded = []
    dense_count = 0
    for row in rows.values():
        row.sort()
        cells = [cell for cell in row if not cell[3]]
        for index, (left, right, dense, _, name) in enumerate(cells):
            if not dense:
                continue
            dense_count += 1
            before = cells[index - 1][1] if index else None
            after = cells[index + 1][0] if index + 1 < len(cells) else None
            if (before is not None and left - before < site) or (after is not None and after - right < site):
                unpadded.append(name)
    report.say()
    report.say(f"{dense_count} placed cells with {DENSE_PINS} or more signal pins, {len(unpadded)} without a free "
               f"site on each side")
    for name in unpadded[:20]:
        report.say(f"unpadded: {name}")
    if not dense_count:
        report.verdict(rule, unjudged=f"no placed cell has {DENSE_PINS} or more signal pins")
    elif unpadded:
        report.verdict(rule, broken=f"{len(unpadded)} of {dense_count} pin-dense cells unpadded")
    else:
        report.verdict(rule)


def reserved_tracks(block):
    # an obstruction counts as a reserved track when it is centred on a track of its layer and runs the
    # whole length of the block
    die = block.getDieArea()
    tech = block.getTech()
    tracks = {}
    reserved = {}
    for name in RESERVED_LAYERS:
        layer = tech.findLayer(name)
        horizontal = layer.getDirection() == "HORIZONTAL"
        grid = block.findTrackGrid(layer)
        positions = [] if grid is None else list(grid.getGridY() if horizontal else grid.getGridX())
        tracks[name] = (horizontal, positions)
        reserved[name] = {}
    partial = {name: 0 for name in RESERVED_LAYERS}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in reserved:
            continue
        horizontal, positions = tracks[layer.getName()]
        if horizontal:
            center, full = (box.yMin() + box.yMax()) // 2, box.xMin() <= die.xMin() and box.xMax() >= die.xMax()
        else:
            center, full = (box.xMin() + box.xMax()) // 2, box.yMin() <= die.yMin() and box.yMax() >= die.yMax()
        index = positions.index(center) if center in positions else None
        if index is None or not full:
            partial[layer.getName()] += 1
        else:
            reserved[layer.getName()][index] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return tracks, reserved, partial


def judge_reserved(block, report, tracks, reserved):
    rule = RULES[2]
    dbu = block.getDbUnitsPerMicron()
    report.heading("Reserved tracks free")
    report.say(f"Rule: no wire or via lies on a reserved track of {' or '.join(RESERVED_LAYERS)}. A shape lies on a "
               f"track when it overlaps the track's obstruction, which is one wire width wide. Via enclosures are "
               f"judged on their own layers. Supply shapes are held to the rule as well, because a power via pad "
               f"on a reserved track blocks it as surely as a signal wire.")
    if not all(reserved.values()):
        report.verdict(rule, unjudged=f"no reserved tracks found on {' or '.join(RESERVED_LAYERS)}")
        return

    centres = {}
    reach = 0
    for name, found in reserved.items():
        horizontal = tracks[name][0]
        centres[name] = sorted(((box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2, box)
                               for box in found.values())
        reach = max(reach, max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in found.values()))

    intrusions = []
    examined = 0
    power_hits = 0
    for net in block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        for shape in wire_shapes(net):
            for name, box in shape.boxes.items():
                if name not in centres:
                    continue
                horizontal = tracks[name][0]
                low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
                if not power:
                    examined += 1
                keys = centres[name]
                for centre, track in keys[bisect.bisect_left(keys, (low - reach,)):]:
                    if centre > high + reach:
                        break
                    if box[0] < track[2] and track[0] < box[2] and box[1] < track[3] and track[1] < box[3]:
                        if power:
                            power_hits += 1
                        intrusions.append((net.getName(), name, shape.kind, box))
                        break
    report.say()
    report.say(f"{examined} signal wire and via shapes on {' and '.join(RESERVED_LAYERS)} examined, "
               f"{len(intrusions) - power_hits} on reserved tracks")
    report.say(f"power and ground shapes on reserved tracks: {power_hits}")
    for net_name, layer, kind, box in intrusions[:20]:
        report.say(f"on a reserved track: {net_name} {kind} on {layer} at x {um(box[0], dbu)}..{um(box[2], dbu)} um, "
                   f"y {um(box[1], dbu)}..{um(box[3], dbu)} um")
    if not examined:
        report.verdict(rule, unjudged=f"no signal shape on {' or '.join(RESERVED_LAYERS)} to examine")
    elif intrusions:
        report.verdict(rule, broken=f"{len(intrusions) - power_hits} signal and {power_hits} supply shapes on "
                                    f"reserved tracks")
    else:
        report.verdict(rule)


def judge_share(block, report, tracks, reserved, partial):
    rule = RULES[3]
    report.heading("Reserved track share")
    report.say(f"Rule: at least a quarter of the tracks of each of {' and '.join(RESERVED_LAYERS)} are reserved "
               f"over the whole block. The tracks are counted in groups of {GROUP} from the first track of the "
               f"layer, and a short last group needs its reserved track too, so a layer of n tracks needs "
               f"ceil(n / {GROUP}).")
    report.say()
    short = []
    for name in RESERVED_LAYERS:
        count = len(tracks[name][1])
        needed = math.ceil(count / GROUP)
        found = len(reserved[name])
        empty_groups = sorted({index // GROUP for index in range(count)} -
                              {index // GROUP for index in reserved[name]})
        report.say(f"{name}: {found} of {count} tracks reserved ({100.0 * found / count if count else 0:.2f}%), "
                   f"{needed} needed, {len(empty_groups)} group(s) of {GROUP} without a reserved track"
                   + (f" (groups {' '.join(str(group) for group in empty_groups[:10])})" if empty_groups else ""))
        if partial[name]:
            report.say(f"{name}: {partial[name]} obstructions off the track grid or shorter than the block, "
                       f"not counted")
        if not count:
            short.append(f"no track grid on {name}")
        elif found < needed:
            short.append(f"{name} has {found} of {needed}")
    if any(not tracks[name][1] for name in RESERVED_LAYERS):
        report.verdict(rule, unjudged=" and ".join(short))
    elif short:
        report.verdict(rule, broken="too few reserved tracks: " + " and ".join(short))
    else:
        report.verdict(rule)


def judge(odb_path, fault):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        print(f"check_rules: FAIL {odb_path} holds no block")
        return 1

    # the fault edits this copy in memory, and nothing is written back
    if fault:
        exec(compile(Path(fault).read_text(), fault, "exec"), {"odb": odb, "block": block})

    report = Report()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    report.say("Manufacturability rules report")
    report.say()
    report.say(f"block: {block.getName()}, {um(die.dx(), dbu)} um by {um(die.dy(), dbu)} um")
    report.say(f"database: {odb_path}")
    if fault:
        report.say(f"fault applied in memory: {fault}")

    judge_trunks(block, report)
    judge_padding(block, report)
    tracks, reserved, partial = reserved_tracks(block)
    judge_reserved(block, report, tracks, reserved)
    judge_share(block, report, tracks, reserved, partial)

    report.heading("Summary")
    for rule in RULES:
        state = "NOT JUDGED" if rule in report.unjudged else "FAIL" if rule in report.broken else "PASS"
        report.say(f"{state:<10} {rule}")
    report.say()
    for line in report.lines:
        print(line)
    for rule, message in report.broken.items():
        print(f"FAIL {rule}: {message}")
    for rule, message in report.unjudged.items():
        print(f"FAIL {rule}, not judged: {message}")
    if not report.broken and not report.unjudged:
        print("check_rules: PASS")
        return 0
    counts = []
    if report.broken:
        counts.append(f"{len(report.broken)} of {len(RULES)} rules broken")
    if report.unjudged:
        counts.append(f"{len(report.unjudged)} of {len(RULES)} rules not judged")
    print("check_rules: FAIL with " + " and ".join(counts))
    return 1


def finish(lines, out, code):
    print("\n".join(lines))
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text("\n".join(lines) + "\n")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--fault", help="Python run on the database in memory before it is judged, with block in scope")
    parser.add_argument("--out", help="file that receives the report")
    parser.add_argument("--inside", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.inside:
        sys.exit(judge(args.odb, args.fault))

    for path in (args.odb, args.fault):
        if path is not None and not Path(path).is_file():
            finish([f"check_rules: FAIL {path} does not exist"], args.out, 1)
    if shutil.which("openroad") is None:
        finish(["check_rules: FAIL openroad is not installed"], args.out, 1)

    # the judging runs under OpenROAD's Python, which reads the database
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", str(Path(__file__).resolve()),
               "--inside", args.odb]
    if args.fault:
        command += ["--fault", args.fault]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        finish([f"check_rules: FAIL openroad ran past {RUN_LIMIT_S} s"], args.out, 1)
    banner = ("OpenROAD", "Features", "This program", "Components", "[INFO ORD-0030]", "[WARNING ORD-0039]")
    lines = [line for line in result.stdout.splitlines() if not line.startswith(banner)]
    verdicts = [line for line in lines if line.startswith("check_rules:")]
    if not verdicts:
        finish(lines + result.stderr[-2000:].splitlines() + ["check_rules: FAIL the check did not finish"],
               args.out, 1)
    if result.returncode and verdicts[-1] == "check_rules: PASS":
        finish(lines + result.stderr[-2000:].splitlines() +
               [f"check_rules: FAIL openroad ended with code {result.returncode} after the verdict"], args.out, 1)
    finish(lines, args.out, 0 if verdicts[-1] == "check_rules: PASS" else 1)


if __name__ == "__main__":
    main()
