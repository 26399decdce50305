#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="start cells that the ECO removes or resizes, one a line")
parser.add_argument("flops", help="cells that the ECO adds, with their masters")
parser.add_argument("--out", required=True)
args = parser.parse_args()

changed = [line.strip() for line in open(args.cells) if line.strip()]
flops = [line.split()[0] for line in open(args.flops) if line.split() and line.split()[1].startswith("SDFH")]
if not changed or not flops:
    sys.exit("write_except: an empty list")

with open(args.out, "w") as out:
    out.write("# written by eco/write_except.py from eco/eco1_changed_cells.txt and the ECO's new flops\n")
    out.write("[frozen]\nexcept = [\n")
    for name in changed + sorted(flops):
        escaped = name.replace("\\", "\\\\")
        out.write(f'  "{escaped}",\n')
    out.write("]\n")
print(f"write_except: {len(changed)} removed or resized start cells and {len(flops)} new flops")
