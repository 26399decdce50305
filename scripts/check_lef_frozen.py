#!/usr/bin/env python3
"""Compare the block's LEF abstract with release 1.1's die, pins and M9 grid.

Release 2.0 keeps release 1.1's abstract: its outline, its pins with their layers, shapes and order, and its
grid on M8 and M9. Release 1.1's LEF file is not kept, but its die, pins and grid are, as the start file of
sign-off's frozen check (signoff/plumbago_eq_start.def, written from release 1.1's final database). This
check reads the LEF and that start file and requires:

- the LEF's SIZE to equal the start file's DIEAREA;
- the same signal pins, each with the direction, use, layer and rectangle of the start file's pin;
- the same supply pins, each LEF rectangle on M9 equal to a stripe of that net on M9 in the start file, and
  every such stripe in the LEF.

The obstructions of the LEF are not compared, since the start file holds no abstract. Any line of either
file that the check cannot read in a section that it compares fails it.
"""

import argparse
import re
import sys
from pathlib import Path

TOP = "plumbago_eq"
SUPPLY_LAYER = "M9"


class Unreadable(Exception):
    pass


def fail(message):
    print(f"check_lef_frozen: FAIL {message}")
    sys.exit(1)


def read_lef(path):
    """SIZE in DBU, pins: name -> dict(direction, use, shapes set of (layer, x1, y1, x2, y2))."""
    text = path.read_text().splitlines()
    dbu = None
    size = None
    pins = {}
    inside = False
    pin = None
    in_port = False
    layer = None
    for number, line in enumerate(text, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and words[1] == "MICRONS":
            dbu = int(words[2])
        elif words[0] == "MACRO":
            if words[1] != TOP:
                raise Unreadable(f"{path} holds the macro {words[1]}, not {TOP}")
            inside = True
        elif not inside:
            continue
        elif words[0] == "END" and words[1:] == [TOP]:
            inside = False
        elif words[0] == "SIZE":
            if dbu is None:
                raise Unreadable(f"{path}:{number}: SIZE before the database units")
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": set()}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and in_port and words[0] == "END":
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise Unreadable(f"{path}:{number}: pin rectangle not read: {line.strip()}")
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
            pin["shapes"].add((layer, x1, y1, x2, y2))
        elif pin is not None:
            raise Unreadable(f"{path}:{number}: line of a pin not read: {line.strip()}")
        elif words[0] in ("OBS", "LAYER", "RECT", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "END"):
            continue
        else:
            raise Unreadable(f"{path}:{number}: line not read: {line.strip()}")
    if dbu is None or size is None:
        raise Unreadable(f"{path} gives no database units or no SIZE")
    return dbu, size, pins


def read_start(path):
    """DIEAREA, pins with absolute shapes, and M9 stripes of each supply net, all in DBU."""
    text = path.read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise Unreadable(f"{path} has no DIEAREA")
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    size = (x2 - x1, y2 - y1)
    pins_text = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not pins_text:
        raise Unreadable(f"{path} has no PINS section")
    pins = {}
    for block in re.split(r"\n(?=    - )", pins_text.group(1).strip("\n")):
        head = re.match(r"\s*- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)", block)
        if not head:
            raise Unreadable(f"{path}: pin not read: {block.splitlines()[0]}")
        name, _, direction, use = head.groups()
        pin = {"direction": direction, "use": use, "shapes": set()}
        ports = block.split("+ PORT")[1:]
        if not ports:
            raise Unreadable(f"{path}: pin {name} has no port")
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise Unreadable(f"{path}: a port of pin {name} is not placed")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise Unreadable(f"{path}: pin {name} has orientation {orient}, which this check does not read")
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not rects:
                raise Unreadable(f"{path}: a port of pin {name} has no shape")
            for layer, a, b, c, d in rects:
                pin["shapes"].add((layer, px + int(a), py + int(b), px + int(c), py + int(d)))
        pins[name] = pin
    stripes = {}
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise Unreadable(f"{path} has no SPECIALNETS section")
    net = None
    for line in special.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            stripes.setdefault(net, set())
        wire = re.search(rf"(?:ROUTED|NEW) {SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                         line)
        if wire:
            width, xa, ya = int(wire.group(1)), int(wire.group(2)), int(wire.group(3))
            xb = xa if wire.group(4) == "*" else int(wire.group(4))
            yb = ya if wire.group(5) == "*" else int(wire.group(5))
            if xa == xb:
                shape = (SUPPLY_LAYER, xa - width // 2, min(ya, yb), xa + width // 2, max(ya, yb))
            elif ya == yb:
                shape = (SUPPLY_LAYER, min(xa, xb), ya - width // 2, max(xa, xb), ya + width // 2)
            else:
                raise Unreadable(f"{path}: diagonal stripe not read: {line.strip()}")
            stripes[net].add(shape)
        elif f" {SUPPLY_LAYER} " in line and "STRIPE" in line:
            raise Unreadable(f"{path}: {SUPPLY_LAYER} stripe not read: {line.strip()}")
    return dbu, size, pins, stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef", type=Path)
    parser.add_argument("start", type=Path, help="release 1.1's die, pins and grid (the frozen check's start)")
    args = parser.parse_args()
    for path in (args.lef, args.start):
        if not path.is_file():
            fail(f"{path} does not exist")
    try:
        lef_dbu, lef_size, lef_pins = read_lef(args.lef)
        def_dbu, def_size, def_pins, stripes = read_start(args.start)
    except (Unreadable, AttributeError) as error:
        fail(f"unreadable input: {error}")
    if lef_dbu != def_dbu:
        fail(f"database units differ: LEF {lef_dbu}, start file {def_dbu}")
    misses = []
    print(f"LEF {args.lef}: SIZE {lef_size[0] / lef_dbu} by {lef_size[1] / lef_dbu} um, {len(lef_pins)} pins")
    print(f"start {args.start}: die {def_size[0] / def_dbu} by {def_size[1] / def_dbu} um, {len(def_pins)} pins")
    if lef_size != def_size:
        misses.append(f"SIZE {lef_size} differs from the die {def_size}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"pin {name} of release 1.1 is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {name} of the LEF is not a pin of release 1.1")
    compared = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, old = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != old[key]:
                misses.append(f"pin {name}: {key} {lef[key]} against release 1.1's {old[key]}")
        if old["use"] in ("POWER", "GROUND"):
            wanted = stripes.get(name, set())
            if not wanted:
                misses.append(f"supply pin {name} has no {SUPPLY_LAYER} stripe in the start file")
            if lef["shapes"] != wanted:
                extra = sorted(lef["shapes"] - wanted)[:2]
                lost = sorted(wanted - lef["shapes"])[:2]
                misses.append(f"supply pin {name}: {len(lef['shapes'])} LEF shapes against {len(wanted)} "
                              f"{SUPPLY_LAYER} stripes; not in the start file {extra}, not in the LEF {lost}")
        elif lef["shapes"] != old["shapes"]:
            misses.append(f"pin {name}: LEF shapes {sorted(lef['shapes'])} against release 1.1's "
                          f"{sorted(old['shapes'])}")
        compared += 1
    print(f"pins compared: {compared}, supply pins against their {SUPPLY_LAYER} stripes: "
          f"{sum(1 for name in def_pins if def_pins[name]['use'] in ('POWER', 'GROUND'))}")
    print("not compared: the obstructions (the start file holds no abstract)")
    for miss in misses[:20]:
        print(f"FAIL {miss}")
    if misses:
        fail(f"{len(misses)} difference(s) from release 1.1")
    print("check_lef_frozen: PASS, outline and every pin equal to release 1.1's")


if __name__ == "__main__":
    main()
