#!/usr/bin/env python3
"""Rules of the upper metal over the whole die of a GDS.

Sign-off's DRC runs the kit's deck on some windows of a large die only, so this check measures a few
rules of the ASAP7 design rule manual on every shape of the layout:

- M4.AUX.3 to M7.AUX.3 (sections 3.14 and 3.16): M4, M5, M6 and M7 may not bend, so every merged polygon
  of these layers is a rectangle.
- M4.S.1, M4.S.2 to M7.S.1, M7.S.2 (sections 3.14 and 3.16): facing edges across the routing direction
  stand at least the layer's vertical spacing apart (24 nm on M4 and M5, 32 nm on M6 and M7), and those
  along it, the tips of the wires, at least 40 nm, whatever the edges' lengths. M5 and M7 run vertically,
  so their rules turn by a right angle.
- M8.L.1 and M9.L.1 (section 3.18): every edge of a merged M8 or M9 polygon is at least 40 nm long.
- M8.S.1 to M8.S.3 and the same for M9 (section 3.18): two facing edges, of two polygons or of one, stand
  at least 40 nm apart when both are 80 nm long or more (side to side), 43 nm when one is shorter than
  80 nm (tip to side) and 46 nm when both are (tip to tip). Each edge is measured whole, so a short edge
  facing a long one takes the tip-to-side distance.
- V4.AUX.1 to V8.AUX.1 (sections 3.15, 3.17 and 3.19): every via lies inside the metal below and above it.

M8.S.4 to M8.S.8, which ask more space of longer edges, are not measured here: the M8 straps over the
rails stand 80 nm apart along their whole length. Run with the Python that has the klayout module:

    $PYTHON_EXE scripts/check_metal_rules.py build/plumbago_eq/final.gds
    $PYTHON_EXE scripts/check_metal_rules.py --shapes tests/cases/metal_rules_bad/shapes.txt

--shapes builds a layout from a list of rectangles ("LAYER x1 y1 x2 y2" in um) instead of reading a GDS;
it is the check's bad input.
"""

import argparse
import collections
import sys
import time

try:
    import klayout.db as db
except ImportError:
    print("check_metal_rules: FAIL the klayout Python module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

# GDS layer numbers of the ASAP7 platform's layer map
LAYERS = {"M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
NO_BEND = ["M4", "M5", "M6", "M7"]
# (routing direction, spacing across it, spacing between tips) in nm
LOWER_SPACE = {"M4": ("horizontal", 24, 40), "M5": ("vertical", 24, 40),
               "M6": ("horizontal", 32, 40), "M7": ("vertical", 32, 40)}
LENGTH_SPACE = ["M8", "M9"]
VIAS = {"V4": ("M4", "M5"), "V5": ("M5", "M6"), "V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}
MIN_LENGTH_NM = 40
LONG_EDGE_NM = 80
SPACE_NM = {2: 40, 1: 43, 0: 46}  # by the number of facing edges that are 80 nm long or more
SHOWN = 5


def fail(message):
    print(f"check_metal_rules: FAIL {message}")
    sys.exit(1)


def read_shapes(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("shapes")
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in LAYERS:
            fail(f"{path} line {number} is not 'LAYER x1 y1 x2 y2' with a layer of {', '.join(LAYERS)}")
        try:
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path} line {number} has a coordinate that is not a number")
        top.shapes(layout.layer(LAYERS[fields[0]], 0)).insert(db.DBox(x1, y1, x2, y2))
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--shapes", help="rectangles to check instead of a GDS (the bad input)")
    args = parser.parse_args()
    if bool(args.gds) == bool(args.shapes):
        fail("give a GDS or --shapes, not both or neither")

    started = time.time()
    if args.shapes:
        layout, top = read_shapes(args.shapes)
        source = args.shapes
    else:
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            fail(f"{args.gds} cannot be read: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, not one")
        top = tops[0]
        source = args.gds
    dbu = layout.dbu

    def nm(value):
        return int(round(value / 1000.0 / dbu))

    def where(point):
        return f"({point.x * dbu:.3f}, {point.y * dbu:.3f})"

    regions = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        regions[name] = db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()
    missing = [name for name in ("M4", "M5", "M6", "M7", "M8", "M9") if regions[name].is_empty()]
    if missing and not args.shapes:
        fail(f"{source} has no shapes on {', '.join(missing)}")

    found = collections.OrderedDict()

    for name in NO_BEND:
        rule = f"{name}.AUX.3"
        found[rule] = [f"at {where(polygon.bbox().p1)}" for polygon in regions[name].each() if not polygon.is_box()]

    for name, (direction, across, tips) in LOWER_SPACE.items():
        side = collections.defaultdict(list)
        pairs = regions[name].space_check(nm(max(across, tips)), False, db.Metrics.Projection)
        for pair in pairs.each():
            horizontal_edges = pair.first.dy() == 0 and pair.second.dy() == 0
            vertical_edges = pair.first.dx() == 0 and pair.second.dx() == 0
            if not (horizontal_edges or vertical_edges):
                continue
            # edges that run along the routing direction face each other across it
            along = horizontal_edges if direction == "horizontal" else vertical_edges
            required, rule = (across, f"{name}.S.1") if along else (tips, f"{name}.S.2")
            distance = pair.distance()
            if distance < nm(required):
                side[rule].append(f"{distance * dbu * 1000:.0f} nm against {required} nm at {where(pair.first.p1)}")
        for index in (1, 2):
            found[f"{name}.S.{index}"] = side[f"{name}.S.{index}"]

    for name in LENGTH_SPACE:
        region = regions[name]
        short = region.edges().with_length(0, nm(MIN_LENGTH_NM), False)
        found[f"{name}.L.1"] = [f"{edge.length() * dbu * 1000:.0f} nm edge at {where(edge.p1)}" for edge in short.each()]
        spacing = collections.defaultdict(list)
        pairs = region.space_check(nm(max(SPACE_NM.values())), True, db.Metrics.Projection)
        for pair in pairs.each():
            long_edges = sum(edge.length() >= nm(LONG_EDGE_NM) for edge in (pair.first, pair.second))
            required = SPACE_NM[long_edges]
            distance = pair.distance()
            if distance < nm(required):
                rule = f"{name}.S.{3 - long_edges}"
                spacing[rule].append(f"{distance * dbu * 1000:.0f} nm against {required} nm at {where(pair.first.p1)}, "
                                     f"edges {pair.first.length() * dbu * 1000:.0f} and "
                                     f"{pair.second.length() * dbu * 1000:.0f} nm")
        for index in (1, 2, 3):
            found[f"{name}.S.{index}"] = spacing[f"{name}.S.{index}"]

    for via, (below, above) in VIAS.items():
        outside = (regions[via] - regions[below]) + (regions[via] - regions[above])
        found[f"{via}.AUX.1"] = [f"at {where(polygon.bbox().p1)}" for polygon in outside.merged().each()]

    print(f"check_metal_rules: {source}, whole layout, {time.time() - started:.0f} s")
    broken = 0
    for rule, places in found.items():
        verdict = "pass" if not places else f"FAIL {len(places)}"
        print(f"  {rule:10s} {verdict}")
        for place in places[:SHOWN]:
            print(f"      {place}")
        if len(places) > SHOWN:
            print(f"      and {len(places) - SHOWN} more")
        broken += bool(places)
    if broken:
        print(f"check_metal_rules: FAIL {broken} of {len(found)} rules broken")
        sys.exit(1)
    print(f"check_metal_rules: PASS, {len(found)} rules")


if __name__ == "__main__":
    main()
