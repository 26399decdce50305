import collections
import json
import re
import sys

import odb

odb_path, list_path, scene_path = sys.argv[1], sys.argv[2], sys.argv[3]
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
um = lambda box: [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

listed = {}
for line in open(list_path).read().splitlines():
    if line and not line.startswith("#") and not line.startswith("name,"):
        name, master, x, y, tie, domain = line.split(",")
        listed[name] = (master, tie, domain)
ties = {tie for _, tie, _ in listed.values()}

# cells, macros and spares by group
boxes = collections.defaultdict(list)
extent = {}
members = collections.Counter()
labels = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    box = um(inst.getBBox())
    if master.isBlock():
        boxes["macros"].append(box)
        continue
    if master.getName().startswith(PHYSICAL_CELLS):
        continue
    if name in listed:
        kind, _, domain = listed[name]
        group = {"core_clk": "core flops", "fabric_clk": "fabric flops"}.get(domain, "gates")
    elif name in ties:
        group = "ties"
    else:
        boxes["cells"].append(box)
        continue
    # each spare is drawn as a 0.8 um square, about three times its size, so that it shows at the scale of the block
    center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    boxes[group].append([center_x - 0.4, center_y - 0.4, center_x + 0.4, center_y + 0.4])
    cluster = re.match(r"spare_(x\d+y\d+)_", name).group(1)
    if name in listed:
        members[cluster] += 1
    old = extent.get(cluster, box)
    extent[cluster] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
for cluster, box in sorted(extent.items()):
    boxes["clusters"].append([box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1])
    labels.append([f"{cluster} {members[cluster]}", (box[0] + box[2]) / 2, box[3] + 3.0])

die = um(block.getDieArea())
groups = [
    {"name": "die", "color": "#000000", "fill": False, "boxes": [die]},
    {"name": "cells", "color": "#e0e0e0", "boxes": boxes["cells"]},
    {"name": "macros", "color": "#9a9a9a", "boxes": boxes["macros"]},
    {"name": "clusters", "color": "#404040", "fill": False, "frame_width": 2, "boxes": boxes["clusters"]},
    {"name": "gates", "color": "#0067a5", "boxes": boxes["gates"]},
    {"name": "core flops", "color": "#f38400", "boxes": boxes["core flops"]},
    {"name": "fabric flops", "color": "#be0032", "boxes": boxes["fabric flops"]},
    {"name": "ties", "color": "#008856", "boxes": boxes["ties"]},
]
legend = [
    ["cells", "placed cells"],
    ["macros", "SRAM macros"],
    ["clusters", "spare cluster, name and spares"],
    ["gates", f"spare gates ({len(boxes['gates'])})"],
    ["core flops", f"spare flops, core_clk ({len(boxes['core flops'])})"],
    ["fabric flops", f"spare flops, fabric_clk ({len(boxes['fabric flops'])})"],
    ["ties", f"tie cells ({len(boxes['ties'])})"],
]
scene = {"die": die, "groups": groups, "legend": legend, "labels": labels, "width": 1800,
         "title": f"spare cells of {odb_path}"}
open(scene_path, "w").write(json.dumps(scene))
print(f"picture: {len(listed)} spares in {len(extent)} clusters")
