#!/usr/bin/env python3
"""Bad input of the LEF check against release 1.1: the built abstract with two faults.

The faults are put into a copy of the abstract that the views stage just wrote, so that only they can fail
the check:
- the pin ahb_haddr[0] moved 0.048 um, one M5 track, along the north edge;
- the first M9 rectangle of the pin VDD left out.

usage: inject_faults.py BUILT_LEF OUT_LEF
"""
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines()
    pin = None
    moved = dropped = False
    out = []
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        if pin == "ahb_haddr[0]" and words[:1] == ["RECT"] and not moved:
            x1, y1, x2, y2 = map(float, words[1:5])
            line = f"        RECT  {x1 + 0.048:g} {y1:g} {x2 + 0.048:g} {y2:g} ;"
            moved = True
        elif pin == "VDD" and words[:1] == ["RECT"] and not dropped:
            dropped = True
            continue
        out.append(line)
    if not (moved and dropped):
        sys.exit("inject_faults: the pin ahb_haddr[0] or VDD has no rectangle in the LEF")
    open(target, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
