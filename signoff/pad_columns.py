import csv
import re
import sys
import tomllib
from pathlib import Path

BASE = Path("signoff/plumbago_eq.toml")
pads_path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/plumbago_eq/power_pads.csv")
text = BASE.read_text()
sources = tomllib.loads(text)["power"]["sources"]
with open(pads_path) as table:
    pads = list(csv.DictReader(table))
columns = sorted({float(pad["x_um"]) for pad in pads})

# feed points under each pad
# every point of the configuration must lie under exactly one pad of its own net, and each pad must hold
# as many as the pad table says, or the table and the configuration come from different grids
claimed = {net: [0] * len(points) for net, points in sources.items()}
for pad in pads:
    x, y, half = float(pad["x_um"]), float(pad["y_um"]), float(pad["size_um"]) / 2
    pad["column"] = columns.index(x)
    pad["feed"] = [index for index, (_, px, py) in enumerate(sources[pad["net"]]) if abs(px - x) <= half and abs(py - y) <= half]
    if len(pad["feed"]) != int(pad["points"]):
        sys.exit(f"pad_columns: {pad['net']} pad at {x}, {y} covers {len(pad['feed'])} feed points, the table gives {pad['points']}")
    for index in pad["feed"]:
        claimed[pad["net"]][index] += 1
for net, counts in claimed.items():
    if any(count != 1 for count in counts):
        sys.exit(f"pad_columns: {counts.count(0)} {net} feed points lie under no pad and {sum(count > 1 for count in counts)} under two")

# one configuration for each half of the columns
for parity, word in ((0, "even"), (1, "odd")):
    kept = [pad for pad in pads if pad["column"] % 2 == parity]
    kept_columns = sorted({pad["column"] for pad in kept})
    for column in kept_columns:
        nets = [pad["net"] for pad in sorted(kept, key=lambda pad: float(pad["y_um"])) if pad["column"] == column]
        if any(below == above for below, above in zip(nets, nets[1:])):
            sys.exit(f"pad_columns: column {column} does not alternate between VDD and VSS")
    lists = []
    for net in ("VDD", "VSS"):
        indices = sorted(index for pad in kept if pad["net"] == net for index in pad["feed"])
        points = "".join(f'  ["{layer}", {x:.3f}, {y:.3f}],\n' for layer, x, y in (sources[net][index] for index in indices))
        lists.append(f"sources.{net} = [\n{points}]\n")
        print(f"pad_columns: {word} columns {kept_columns}, {net} keeps "
              f"{sum(pad['net'] == net for pad in kept)} of {sum(pad['net'] == net for pad in pads)} pads, {len(indices)} feed points")
    variant = re.sub(r'^(include = .*\n)', rf'\1name = "plumbago_eq-pads_{word}"\n', text, count=1, flags=re.M)
    variant, comments = re.subn(r"(?:^#[^\n]*\n)+(?=\[power\]\n)",
                                f"# feed points under the bump pads of the {word} columns only ({', '.join(map(str, kept_columns))}, "
                                "counted from the west),\n# written by signoff/pad_columns.py from the pad table of make power-sources\n",
                                variant, count=1, flags=re.M)
    variant, lists_found = re.subn(r"^sources\.VDD = \[\n.*?^\]\n^sources\.VSS = \[\n.*?^\]\n", "".join(lists),
                                   variant, count=1, flags=re.M | re.S)
    if not comments or not lists_found or 'name = "plumbago_eq-pads' not in variant:
        sys.exit(f"pad_columns: {BASE} does not have the layout this script edits")
    out = BASE.with_name(f"plumbago_eq_pads_{word}.toml")
    out.write_text(variant)
    print(f"pad_columns: wrote {out}")
