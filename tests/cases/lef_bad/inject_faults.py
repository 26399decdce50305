#!/usr/bin/env python3
"""Bad input of the LEF track check: the built abstract with two faults on reserved tracks.

The faults are put into a copy of the abstract that the views stage just wrote, so that the outline and
every other shape match the routed block, and only the two faults can fail the check:
- a VDD port shape on M6 across the first opening that the M6 obstructions leave for a reserved track;
- an M7 obstruction that closes the first opening that the M7 obstructions leave for a reserved track.

usage: inject_faults.py BUILT_LEF OUT_LEF
"""
import sys


def first_gap(lines, start, horizontal):
    """The first opening between consecutive obstruction strips that follow the layer line at start."""
    spans = []
    for line in lines[start + 1:]:
        words = line.replace(";", " ").split()
        if not words or words[0] != "RECT":
            break
        x1, y1, x2, y2 = map(float, words[1:5])
        spans.append((y1, y2) if horizontal else (x1, x2))
    spans.sort()
    for (low_1, high_1), (low_2, high_2) in zip(spans, spans[1:]):
        if low_2 > high_1:
            return high_1, low_2
    sys.exit("inject_faults: no opening between obstruction strips")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lines = open(sys.argv[1]).read().splitlines()
    obs = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if obs is None:
        sys.exit("inject_faults: the abstract has no OBS section")
    m6 = next((i for i in range(obs, len(lines)) if lines[i].split()[:2] == ["LAYER", "M6"]), None)
    m7 = next((i for i in range(obs, len(lines)) if lines[i].split()[:2] == ["LAYER", "M7"]), None)
    vdd = next((i for i, line in enumerate(lines) if line.split() == ["PIN", "VDD"]), None)
    if None in (m6, m7, vdd):
        sys.exit("inject_faults: no M6 or M7 obstruction, or no VDD pin")
    port = next(i for i in range(vdd, len(lines)) if lines[i].strip() == "PORT")

    x_low, x_high = first_gap(lines, m7, horizontal=False)
    y_low, y_high = first_gap(lines, m6, horizontal=True)
    # inserted from the end of the file backwards, so that the earlier line numbers stay valid
    for index, text in sorted([
            (m7 + 1, f"     RECT  {x_low:g} 0 {x_high:g} 10 ;"),
            (port + 1, f"      LAYER M6 ;\n        RECT  0 {y_low + 0.016:g} 20 {y_high - 0.016:g} ;")],
            reverse=True):
        lines.insert(index, text)
    with open(sys.argv[2], "w") as out:
        out.write(f"# bad input written by tests/cases/lef_bad/inject_faults.py from {sys.argv[1]}\n")
        out.write("\n".join(lines) + "\n")
    print(f"inject_faults: M7 obstruction over x {x_low:g} to {x_high:g} um, "
          f"VDD on M6 over y {y_low + 0.016:g} to {y_high - 0.016:g} um")


if __name__ == "__main__":
    main()
