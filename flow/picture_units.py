import collections
import json
import re
import sys

import odb

PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
SMALLEST_UNIT = 50
NEIGHBOUR_PINS = 16
PALETTE = ["#0067a5", "#f38400", "#008856", "#be0032", "#875692", "#c2b280", "#e68fac", "#a1caf1", "#dcd300",
           "#1b9e9e", "#f6a600", "#8db600", "#882d17", "#b3446c", "#f99379", "#2b3d26", "#654522", "#e25822"]


def first_level(name):
    return name.split(".")[0] if "." in name else None


def cell_units(block, unit_name=first_level):
    # units from the names
    # a name seen on only a few cells is a tool's buffer
    cells = []
    named = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_CELLS) or not inst.isPlaced():
            continue
        cells.append(inst)
        unit = unit_name(inst.getName().replace("\\", ""))
        if unit is not None:
            named[inst.getId()] = unit
    sizes = collections.Counter(named.values())
    unit_of = {key: unit for key, unit in named.items() if sizes[unit] >= SMALLEST_UNIT}

    # units by connection
    # most cells lost their names in synthesis, so each takes the unit that most of its neighbours on small
    # nets already have, repeated until nothing changes
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        members = [iterm.getInst().getId() for iterm in net.getITerms()]
        if 2 <= len(members) <= NEIGHBOUR_PINS:
            for member in members:
                neighbours[member].extend(other for other in members if other != member)
    for _ in range(50):
        found = {}
        for inst in cells:
            key = inst.getId()
            if key in unit_of:
                continue
            votes = collections.Counter(unit_of[other] for other in neighbours[key] if other in unit_of)
            if votes:
                found[key] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
    return cells, named, unit_of


def main():
    odb_path, scene_path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells, named, unit_of = cell_units(block)

    units = sorted(set(unit_of.values()), key=lambda unit: (re.sub(r"\[\d+\]$", "", unit), unit))
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    boxes = collections.defaultdict(list)
    for inst in cells:
        box = inst.getBBox()
        boxes[unit_of.get(inst.getId(), "other")].append([box.xMin() / dbu, box.yMin() / dbu,
                                                          box.xMax() / dbu, box.yMax() / dbu])

    die = block.getDieArea()
    groups = [{"name": "die", "color": "#000000", "fill": False, "boxes": [[die.xMin() / dbu, die.yMin() / dbu,
                                                                           die.xMax() / dbu, die.yMax() / dbu]]}]
    groups.append({"name": "other", "color": "#c8c8c8", "boxes": boxes["other"]})
    for unit in units:
        groups.append({"name": unit, "color": colours[unit], "boxes": boxes[unit]})

    macros = []
    labels = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
            label = re.sub(r"(\.ram)?\.macro$", "", inst.getName().replace("\\", ""))
            labels.append([label.replace(".", "\n"), (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu])
    groups.append({"name": "macro", "color": "#f4f4f4", "frame": "#000000", "frame_width": 2, "boxes": macros})

    legend = [[unit, f"{unit} ({len(boxes[unit])})"] for unit in units]
    legend.append(["other", f"not placed in a unit ({len(boxes['other'])})"])
    legend.append(["macro", "SRAM macro"])
    scene = {"title": f"{block.getName()}: standard cells by unit", "die": [die.xMin() / dbu, die.yMin() / dbu,
             die.xMax() / dbu, die.yMax() / dbu], "groups": groups, "legend": legend, "labels": labels}
    with open(scene_path, "w") as out:
        json.dump(scene, out)
    named_count = sum(1 for inst in cells if inst.getId() in named)
    print(f"picture units: {len(cells)} cells, {named_count} named, {len(cells) - len(boxes['other'])} placed in "
          f"{len(units)} units")


if __name__ == "__main__":
    main()
