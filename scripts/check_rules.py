#!/usr/bin/env python3
"""Hold a routed plumbago_eq to the manufacturability rules.

Usage: check_rules.py build/plumbago_eq/route.odb

Reports clock trunk wiring below M6, pin-dense cells without their padding site, and signal wires or
vias on the reserved M6 and M7 tracks. Runs itself under OpenROAD's Python to read the database.
"""
import subprocess
import sys
from pathlib import Path

TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = {"M6", "M7"}
PIN_ACCESS_UM = 1.0
RESERVED_LAYERS = ("M6", "M7")
NEIGHBOURS_ALLOWED = ("FILLER", "DECAP", "TAPCELL")


def wire_shapes(net):
    import odb

    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                # a via counts on its top and bottom layers with its outline
                via = shape.getTechVia() or shape.getVia()
                layers = (via.getTopLayer(), via.getBottomLayer()) if via is not None else ()
            else:
                layers = (item.layer,)
            for layer in layers:
                shapes.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def check(odb_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    failures = []

    # clock trunk layers
    trunk_nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE]
    if not trunk_nets:
        failures.append(f"no net carries the {TRUNK_RULE} rule")
    for net in trunk_nets:
        name = net.getName()
        pins = []
        for iterm in net.getITerms():
            pins.append(iterm.getBBox())
        for bterm in net.getBTerms():
            pins.append(bterm.getBBox())
        low = 0
        for layer, x1, y1, x2, y2 in wire_shapes(net):
            if layer in TRUNK_LAYERS:
                continue
            near = any(x1 < pin.xMax() + PIN_ACCESS_UM * dbu and pin.xMin() - PIN_ACCESS_UM * dbu < x2 and
                       y1 < pin.yMax() + PIN_ACCESS_UM * dbu and pin.yMin() - PIN_ACCESS_UM * dbu < y2 for pin in pins)
            if not near:
                low += 1
        print(f"trunk {name}: {low} shapes below M6 away from its pins")
        if low:
            failures.append(f"trunk net {name} has {low} shapes below M6")

    # padding
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        left, bottom = inst.getLocation()
        dense = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK")) >= 5
        filler = master.getName().startswith(NEIGHBOURS_ALLOWED)
        rows.setdefault(bottom, []).append((left, left + master.getWidth(), dense, filler, inst.getName()))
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
    if unpadded:
        failures.append(f"unpadded cells, for example {unpadded[:5]}")

    # reserved tracks
    reserved = {layer: [] for layer in RESERVED_LAYERS}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName()
        if layer in reserved:
            reserved[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer in RESERVED_LAYERS:
        print(f"reserved tracks: {len(reserved[layer])} on {layer}")
        if not reserved[layer]:
            failures.append(f"no reserved tracks on {layer}")
    horizontal = {layer: block.getTech().findLayer(layer).getDirection() == "HORIZONTAL" for layer in RESERVED_LAYERS}
    centers = {layer: sorted(((box[1] + box[3]) // 2 if horizontal[layer] else (box[0] + box[2]) // 2, box)
                             for box in reserved[layer]) for layer in RESERVED_LAYERS}
    import bisect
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
            start = bisect.bisect_left(keys, (low - 100, ()))
            for center, box in keys[start:]:
                if center > high + 100:
                    break
                if x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2:
                    intrusions.append(f"{net.getName()} on {layer}")
                    break
    print(f"reserved tracks: {len(intrusions)} of {examined} signal shapes on M6 and M7 lie on them")
    if intrusions:
        failures.append(f"signal wiring on reserved tracks, for example {intrusions[:5]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_rules: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--inside":
        sys.exit(check(sys.argv[2]))
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    command = ["openroad", "-python", "-exit", "-no_init", str(Path(__file__).resolve()), "--inside", sys.argv[1]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    lines = [line for line in result.stdout.splitlines() if not line.startswith(("OpenROAD", "Features", "This program", "Components", "[WARNING ORD-0039]"))]
    print("\n".join(lines))
    if result.returncode and "check_rules:" not in result.stdout:
        print(result.stderr[-2000:])
        print("check_rules: FAIL (the check did not finish)")
    sys.exit(result.returncode or (0 if "check_rules: PASS" in result.stdout else 1))
