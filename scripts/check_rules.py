#!/usr/bin/env python3

import argparse
import bisect
import shutil
import subprocess
import sys
from pathlib import Path

TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = {"M6", "M7"}
PIN_ACCESS_UM = 1.0
DENSE_PINS = 5
NEIGHBOURS_ALLOWED = ("FILLER", "DECAP", "TAPCELL")
RESERVED_LAYERS = ("M6", "M7")
RESERVED_SHARE = 0.25
RULES = ("trunk layers", "padding", "reserved tracks")
RUN_LIMIT_S = 3600


def fail(message):
    print(f"check_rules: FAIL {message}")
    sys.exit(1)


def via_layers(via):
    return (via.getTopLayer(), via.getBottomLayer()) if via is not None else ()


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
                # a via counts on its top and bottom layers with its outline
                layers = via_layers(shape.getTechVia() or shape.getVia()) if shape.isVia() else (item.layer,)
                for layer in layers:
                    shapes.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # special wiring on a signal net is held to the same rules
    for swire in net.getSWires():
        for box in swire.getWires():
            layers = via_layers(box.getTechVia() or box.getBlockVia()) if box.isVia() else (box.getTechLayer(),)
            for layer in layers:
                shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def judge_trunks(block):
    # a shape below M6 is allowed only inside the access area of a pin, so a low wire that merely starts
    # at a pin is still caught
    findings = []
    margin = PIN_ACCESS_UM * block.getDbUnitsPerMicron()
    trunk_nets = [net for net in block.getNets()
                  if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE]
    if not trunk_nets:
        findings.append((False, f"no net carries the {TRUNK_RULE} rule"))
    for net in trunk_nets:
        name = net.getName()
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        shapes = wire_shapes(net)
        if not shapes:
            findings.append((False, f"trunk net {name} has no routed wire"))
            continue
        low = 0
        for layer, x1, y1, x2, y2 in shapes:
            if layer in TRUNK_LAYERS:
                continue
            inside = any(pin.xMin() - margin <= x1 and x2 <= pin.xMax() + margin and
                         pin.yMin() - margin <= y1 and y2 <= pin.yMax() + margin for pin in pins)
            if not inside:
                low += 1
        print(f"trunk {name}: {low} of {len(shapes)} shapes below M6 away from its pins")
        if low:
            findings.append((True, f"{name} has {low} of {len(shapes)} shapes below M6 away from its pins"))
    return findings


def judge_padding(block):
    findings = []
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        left, bottom = inst.getLocation()
        signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
        filler = master.getName().startswith(NEIGHBOURS_ALLOWED)
        rows.setdefault(bottom, []).append((left, left + master.getWidth(), signal_pins >= DENSE_PINS, filler,
                                            inst.getName()))
    if not block.getRows() or not rows:
        return [(False, "the block has no rows or no placed cells")]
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
    print(f"padding: {len(unpadded)} of {dense_count} pin-dense cells without a free site on each side")
    if not dense_count:
        findings.append((False, f"no placed cell has {DENSE_PINS} or more signal pins"))
    if unpadded:
        findings.append((True, f"{len(unpadded)} of {dense_count} pin-dense cells without a free site on each side, "
                               f"for example {' '.join(unpadded[:5])}"))
    return findings


def judge_reserved(block):
    findings = []
    reserved = {layer: [] for layer in RESERVED_LAYERS}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in reserved:
            reserved[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    horizontal = {layer: block.getTech().findLayer(layer).getDirection() == "HORIZONTAL" for layer in RESERVED_LAYERS}
    for layer in RESERVED_LAYERS:
        grid = block.findTrackGrid(block.getTech().findLayer(layer))
        tracks = 0 if grid is None else len(grid.getGridY() if horizontal[layer] else grid.getGridX())
        print(f"reserved tracks: {len(reserved[layer])} of {tracks} on {layer}")
        if not reserved[layer] or not tracks:
            findings.append((False, f"no reserved tracks or no track grid on {layer}"))
        elif len(reserved[layer]) < RESERVED_SHARE * tracks:
            findings.append((True, f"{len(reserved[layer])} of {tracks} {layer} tracks reserved, under a quarter"))
    if any(not boxes for boxes in reserved.values()):
        return findings

    # boxes sorted by track center
    centers = {}
    reach = 0
    for layer, boxes in reserved.items():
        axis = 1 if horizontal[layer] else 0
        centers[layer] = sorted(((box[axis] + box[axis + 2]) // 2, box) for box in boxes)
        reach = max(reach, max(box[axis + 2] - box[axis] for box in boxes))

    intrusions = []
    examined = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in wire_shapes(net):
            if layer not in reserved:
                continue
            examined += 1
            low, high = (y1, y2) if horizontal[layer] else (x1, x2)
            keys = centers[layer]
            for center, box in keys[bisect.bisect_left(keys, (low - reach, ())):]:
                if center > high + reach:
                    break
                if x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2:
                    intrusions.append(f"{net.getName()}/{layer}")
                    break
    print(f"reserved tracks: {len(intrusions)} of {examined} signal shapes on M6 and M7 lie on them")
    if not examined:
        findings.append((False, "no signal shape on M6 or M7 was found to examine"))
    if intrusions:
        findings.append((True, f"{len(intrusions)} of {examined} signal shapes on M6 and M7 lie on reserved tracks, "
                               f"for example {' '.join(intrusions[:5])}"))
    return findings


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

    failures = []
    for rule, judge_rule in zip(RULES, (judge_trunks, judge_padding, judge_reserved)):
        failures += [(rule, broken, message) for broken, message in judge_rule(block)]
    for rule, broken, message in failures:
        print(f"FAIL {rule}: {message}" if broken else f"FAIL {rule}, not judged: {message}")

    if not failures:
        print("check_rules: PASS")
        return 0
    broken_rules = {rule for rule, broken, _ in failures if broken}
    unjudged_rules = {rule for rule, broken, _ in failures if not broken}
    counts = []
    if broken_rules:
        counts.append(f"{len(broken_rules)} of {len(RULES)} rules broken")
    if unjudged_rules:
        counts.append(f"{len(unjudged_rules)} of {len(RULES)} rules not judged")
    print("check_rules: FAIL with " + " and ".join(counts))
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--fault", help="Python run on the database in memory before it is judged, with block in scope")
    parser.add_argument("--inside", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.inside:
        sys.exit(judge(args.odb, args.fault))

    for path in (args.odb, args.fault):
        if path is not None and not Path(path).is_file():
            fail(f"{path} does not exist")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")

    # the judging runs under OpenROAD's Python, which reads the database
    command = ["openroad", "-python", "-exit", "-no_init", str(Path(__file__).resolve()), "--inside", args.odb]
    if args.fault:
        command += ["--fault", args.fault]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {RUN_LIMIT_S} s")
    banner = ("OpenROAD", "Features", "This program", "Components", "[WARNING ORD-0039]")
    lines = [line for line in result.stdout.splitlines() if not line.startswith(banner)]
    print("\n".join(lines))
    verdicts = [line for line in lines if line.startswith("check_rules:")]
    if not verdicts:
        print(result.stderr[-2000:])
        fail("the check did not finish")
    if result.returncode and verdicts[-1] == "check_rules: PASS":
        print(result.stderr[-2000:])
        fail(f"openroad ended with code {result.returncode} after the verdict")
    sys.exit(0 if verdicts[-1] == "check_rules: PASS" else 1)


if __name__ == "__main__":
    main()
