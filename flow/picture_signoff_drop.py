import csv
import json
import sys
import tomllib
from pathlib import Path

run_dir, config_path, scene_path = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
VOLTS = 0.63
LIMIT_MV = 18.9
TILE_UM = 2.0
# the colours of flow/picture_drop.py on finer steps, since the workload's drop stays well below the limit
STEPS = [(0.05, "#f0f0f0"), (0.1, "#c6dbef"), (0.2, "#6baed6"), (0.3, "#fdae6b"), (0.5, "#fd8d3c"),
         (0.75, "#e6550d"), (1.0, "#a63603"), (1e9, "#4a0000")]

# die and macros from the run's layout survey, in database units
survey = run_dir / "placement" / "survey.tsv"
if not survey.is_file():
    sys.exit(f"picture signoff drop: {survey} is missing; run the sign-off's ir check first")
macro_masters = set()
macros = []
for tag, *words in (line.split("\t") for line in survey.read_text().splitlines()):
    if tag == "block":
        units = int(words[0])
        die = [int(value) / units for value in words[2:6]]
    elif tag == "master" and words[1].startswith("BLOCK"):
        macro_masters.add(words[0])
    elif tag == "instance" and words[1] in macro_masters:
        macros.append([int(value) / units for value in words[3:7]])

with open(config_path, "rb") as config:
    sources = tomllib.load(config)["power"]["sources"]

# the VSS map sits right of the VDD map
width = die[2] - die[0]
gap = 0.08 * width
groups = {step: [] for step in range(len(STEPS))}
frames = []
source_marks = []
worst_marks = []
labels = []
worst = {}
for panel, net in enumerate(("VDD", "VSS")):
    shift = panel * (width + gap)
    tiles = {}
    voltage_path = run_dir / "ir" / f"{net}.voltage.csv"
    if not voltage_path.is_file():
        sys.exit(f"picture signoff drop: {voltage_path} is missing; run the sign-off's ir check first")
    with open(voltage_path) as table:
        for row in csv.DictReader(table):
            x, y = float(row["X location"]), float(row["Y location"])
            drop = 1000 * (VOLTS - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"]))
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
            if net not in worst or drop > worst[net][0]:
                worst[net] = (drop, x, y, row["Instance"])
    if not tiles:
        sys.exit(f"picture signoff drop: no voltages in {voltage_path}")
    for (i, j), drop in tiles.items():
        step = next(index for index, (limit, _) in enumerate(STEPS) if drop <= limit * LIMIT_MV)
        groups[step].append([shift + i * TILE_UM, j * TILE_UM, shift + (i + 1) * TILE_UM, (j + 1) * TILE_UM])
    frames.append([shift + die[0], die[1], shift + die[2], die[3]])
    frames += [[shift + box[0], box[1], shift + box[2], box[3]] for box in macros]
    source_marks += [[shift + x - 0.8, y - 0.8, shift + x + 0.8, y + 0.8] for _, x, y in sources[net]]
    drop, x, y, _ = worst[net]
    worst_marks.append([shift + x - 2.5, y - 2.5, shift + x + 2.5, y + 2.5])
    labels.append([f"{net}: worst drop {drop:.3g} mV at ({x:.1f}, {y:.1f})", shift + width / 2,
                   die[3] + 0.015 * (die[3] - die[1])])

scene_groups = []
legend = []
low = 0.0
for step, (limit, colour) in enumerate(STEPS):
    name = f"step {step}"
    scene_groups.append({"name": name, "color": colour, "boxes": groups[step]})
    text = f"{low * LIMIT_MV:.1f} to {limit * LIMIT_MV:.1f} mV" if limit < 1e9 else f"over {low * LIMIT_MV:.1f} mV"
    legend.append([name, text])
    low = limit
scene_groups.append({"name": "frame", "color": "#000000", "fill": False, "boxes": frames})
scene_groups.append({"name": "source", "color": "#000000", "boxes": source_marks})
scene_groups.append({"name": "worst", "color": "#d62728", "fill": False, "frame_width": 2, "boxes": worst_marks})
legend += [["frame", "die and SRAM macros"], ["source", "feed point"], ["worst", "worst point"]]
scene = {"title": f"sign-off static drop at {VOLTS} V, {config_path.stem}, limit {LIMIT_MV} mV, worst of each "
                  f"{TILE_UM:.0f} um tile",
         "die": [die[0], die[1], die[2] + width + gap, die[3]], "groups": scene_groups, "legend": legend,
         "labels": labels, "width": 1600}
with open(scene_path, "w") as out:
    json.dump(scene, out)
for net, (drop, x, y, instance) in worst.items():
    print(f"picture signoff drop: worst {net} {drop:.2f} mV at {instance} ({x:g}, {y:g})")
