#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="start cells that the ECO removes or resizes, each with its kind (swept, filler, resized)")
parser.add_argument("flops", help="cells that the ECO adds, with their masters")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the frozen check counts neither a filler nor a resized cell as a change, and refuses an except name
# that matches no change, so only the swept gates and the new flops are named
kinds = {}
for line in open(args.cells):
    if not line.strip():
        continue
    name, kind = line.split()
    if kind not in ("swept", "filler", "resized"):
        sys.exit(f"write_except: unknown kind {kind} for {name}")
    kinds.setdefault(kind, []).append(name)
flops = [line.split()[0] for line in open(args.flops) if line.split() and line.split()[1].startswith("SDFH")]
swept = kinds.get("swept", [])
if not swept or not flops:
    sys.exit("write_except: an empty list")

with open(args.out, "w") as out:
    out.write("# written by eco/write_except.py from eco/eco1_changed_cells.txt (its swept gates) and the ECO's new flops\n")
    out.write("[frozen]\nexcept = [\n")
    for name in swept + sorted(flops):
        escaped = name.replace("\\", "\\\\")
        out.write(f'  "{escaped}",\n')
    out.write("]\n")
print(f"write_except: {len(swept)} swept gates and {len(flops)} new flops named; "
      f"{len(kinds.get('filler', []))} fillers and {len(kinds.get('resized', []))} resized cells left out")
