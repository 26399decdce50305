import json
import sys

import odb

odb_path, start_path, resized_path, swept_path, scene_path = sys.argv[1:6]
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# the start as the edit found it, one line a cell: name, master, x, y, orientation
start = {}
for line in open(start_path):
    fields = line.split(" ")
    if len(fields) >= 4:
        start[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
resized = {line.strip() for line in open(resized_path) if line.strip()}
swept = [line.strip() for line in open(swept_path) if line.strip()]

boxes = {"start": [], "added": [], "resized": [], "swept": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(PHYSICAL_CELLS):
        continue
    box = inst.getBBox()
    kind = "added" if inst.getName() not in start else "resized" if inst.getName() in resized else "start"
    boxes[kind].append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])

# swept gates are drawn where they stood, at their start master's size
for name in swept:
    master_name, x, y = start[name]
    master = db.findMaster(master_name)
    boxes["swept"].append([x / dbu, y / dbu, (x + master.getWidth()) / dbu, (y + master.getHeight()) / dbu])

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])

die = block.getDieArea()
die_box = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]
groups = [
    {"name": "die", "color": "#000000", "fill": False, "boxes": [die_box]},
    {"name": "start", "color": "#d0d0d0", "boxes": boxes["start"]},
    {"name": "macro", "color": "#f4f4f4", "frame": "#000000", "frame_width": 2, "boxes": macros},
    {"name": "swept", "color": "#f38400", "boxes": boxes["swept"]},
    {"name": "resized", "color": "#0067a5", "boxes": boxes["resized"]},
    {"name": "added", "color": "#be0032", "boxes": boxes["added"]},
]
legend = [
    ["added", f"added ({len(boxes['added'])})"],
    ["resized", f"start cell resized ({len(boxes['resized'])})"],
    ["swept", f"swept gate, old place ({len(boxes['swept'])})"],
    ["start", f"start cell kept ({len(boxes['start'])})"],
    ["macro", "SRAM macro"],
]
scene = {"title": f"{block.getName()}: cells of the ECO against its start", "die": die_box, "groups": groups,
         "legend": legend, "labels": []}
with open(scene_path, "w") as out:
    json.dump(scene, out)
print(f"picture eco1: {len(boxes['added'])} added, {len(boxes['resized'])} resized, {len(boxes['swept'])} swept")
