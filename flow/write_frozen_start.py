import sys
import tempfile
from pathlib import Path

import odb

GRID_LAYERS = {"M8", "M9"}
GRID_CUTS = {"V7", "V8"}

source, target, build = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# standard cells, blockages and reserved tracks
# the SRAMs stay, because sign-off's frozen check reads a netlist from the start and refuses one without cells
for inst in list(block.getInsts()):
    if not inst.getMaster().isBlock():
        odb.dbInst_destroy(inst)
for obstruction in list(block.getObstructions()):
    odb.dbObstruction_destroy(obstruction)
for blockage in list(block.getBlockages()):
    odb.dbBlockage_destroy(blockage)


def via_cut(box):
    via = box.getTechVia() or box.getBlockVia()
    for shape in via.getBoxes():
        layer = shape.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return None


# supply grid on M8, M9 and their vias
kept = {}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in list(swire.getWires()):
            if box.isVia():
                name = via_cut(box)
                keep = name in GRID_CUTS
            else:
                name = box.getTechLayer().getName()
                keep = name in GRID_LAYERS
            if keep:
                kept[name] = kept.get(name, 0) + 1
            else:
                odb.dbSBox_destroy(box)
for name in sorted(kept):
    print(f"frozen start: {kept[name]} grid shapes on {name}")

# the signal nets exist only to hold the pins, so their section is left out of the file
with tempfile.TemporaryDirectory() as scratch:
    written = Path(scratch) / "start.def"
    odb.write_def(block, str(written))
    lines = written.read_text().splitlines(keepends=True)
output = [f"# written by flow/write_frozen_start.py from {build}\n"]
in_nets = False
for line in lines:
    if line.startswith("NETS "):
        in_nets = True
    elif in_nets and line.startswith("END NETS"):
        in_nets = False
    elif not in_nets:
        output.append(line)
target.write_text("".join(output))
print(f"frozen start: {target}, {target.stat().st_size} bytes")
