#!/usr/bin/env python3
"""Hold the placed plumbago_eq to its floorplan and scan targets.

Usage:
    check_floorplan.py build/plumbago_eq/place.odb     read the database, then judge it
    check_floorplan.py FACTS.json                      judge facts written earlier
    check_floorplan.py DB.odb --fault FAULT.py         spoil the database in memory first

The database is read by OpenROAD's Python, which writes the facts as JSON beside it. The spares are those
of the committed list flow/spares.csv.
"""
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the outline is sized for 53% after scan, repair and the tree, so a placed design sits a few points below
UTILIZATION = (0.48, 0.58)
CHANNEL_UM = 10.0
BANK_CHANNEL_UM = 14.0
ORIENTATIONS = {"R0", "MY"}
PIN_SIDES = [
    (r"smp_", "west"),
    (r"pri_|ext_", "east"),
    (r"ahb_|core_clk$|fabric_clk$|core_rst_n$|fabric_rst_n$", "north"),
    (r"scan_", "south"),
]
CHAINS = {"core_clk": 15, "fabric_clk": 1}
RESERVED_LAYERS = ("M6", "M7")
SIGNAL_LAYERS = "M2-M7"
STRAP_LAYERS = {"M1", "M2", "M8", "M9"}
STRAP_MIN_UM = 2.0
SPARE_LIST = ROOT / "flow" / "spares.csv"
TIE_MASTERS = ("TIELOx1_", "TIEHIx1_")


def read_spares(path):
    spares = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("name,"):
            continue
        name, master, x, y, tie, domain = line.split(",")
        spares[name] = {"master": master, "x": float(x), "y": float(y), "tie": tie, "domain": domain}
    return spares


def extract(odb_path, facts_path, fault=None):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    if fault:
        exec(Path(fault).read_text(), {"block": block, "odb": odb, "spares": read_spares(SPARE_LIST)})
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    box = lambda rect: [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]
    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

    site = block.getRows()[0].getSite()
    facts["site_um"] = um(site.getWidth())
    cell_area = 0.0
    macros = []
    padded = []
    cells_by_row = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            pin_edges = set()
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("SIGNAL", "CLOCK"):
                    for mpin in mterm.getMPins():
                        for shape in mpin.getGeometry():
                            pin_edges.add("x0" if shape.xMin() == 0 else "other")
            macros.append({
                "name": inst.getName(),
                "master": master.getName(),
                "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(),
                "box": box(inst.getBBox()),
                "pins_on_x0_edge": pin_edges == {"x0"},
            })
            continue
        if not inst.isPlaced():
            facts.setdefault("unplaced", []).append(inst.getName())
            continue
        cell_area += area
        signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
        left, bottom = inst.getLocation()
        entry = [left, left + master.getWidth(), signal_pins >= 5, inst.getName()]
        cells_by_row.setdefault(bottom, []).append(entry)
    facts["cell_area_um2"] = cell_area
    facts["macros"] = macros

    # padding: a pin-dense cell needs one free site to each side
    site_width = site.getWidth()
    crowded = []
    padded_count = 0
    for row in cells_by_row.values():
        row.sort()
        for index, (left, right, dense, name) in enumerate(row):
            if not dense:
                continue
            padded_count += 1
            before = row[index - 1][1] if index > 0 else None
            after = row[index + 1][0] if index + 1 < len(row) else None
            if (before is not None and left - before < site_width) or (after is not None and after - right < site_width):
                crowded.append(name)
    facts["padding"] = {"pin_dense_cells": padded_count, "without_padding": crowded[:20], "count_without": len(crowded)}

    rows = [box(row.getBBox()) for row in block.getRows()]
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        edge = x2 if macro["orient"] == "MY" else x1
        strip = [edge, y1, edge + CHANNEL_UM, y2] if macro["orient"] == "MY" else [edge - CHANNEL_UM, y1, edge, y2]
        macro["rows_in_channel"] = sum(1 for row in rows if overlaps(row, strip))

    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [box(bpin_box) for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()]
        pins.append({"name": bterm.getName(), "boxes": shapes, "net": bterm.getNet().getName() if bterm.getNet() else None})
    facts["pins"] = pins

    reserved = {}
    for layer_name in RESERVED_LAYERS:
        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        horizontal = layer.getDirection() == "HORIZONTAL"
        tracks = grid.getGridY() if horizontal else grid.getGridX()
        centers = []
        for obstruction in block.getObstructions():
            shape = obstruction.getBBox()
            if shape.getTechLayer().getName() != layer_name:
                continue
            full = (shape.xMax() - shape.xMin() if horizontal else shape.yMax() - shape.yMin())
            span = block.getDieArea().dx() if horizontal else block.getDieArea().dy()
            if full >= span:
                centers.append((shape.yMin() + shape.yMax()) // 2 if horizontal else (shape.xMin() + shape.xMax()) // 2)
        index_of = {track: index for index, track in enumerate(tracks)}
        groups = {}
        for center in centers:
            if center in index_of:
                groups[index_of[center] // 4] = groups.get(index_of[center] // 4, 0) + 1
        reserved[layer_name] = {
            "tracks": len(tracks),
            "reserved": len(centers),
            "off_track": sum(1 for center in centers if center not in index_of),
            "groups": (len(tracks) + 3) // 4,
            "groups_with_one": sum(1 for count in groups.values() if count == 1),
        }
    facts["reserved_tracks"] = reserved

    straps = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and max(sbox.getDX(), sbox.getDY()) > STRAP_MIN_UM * dbu:
                    straps.add(sbox.getTechLayer().getName())
    facts["strap_layers"] = sorted(straps)

    chains = []
    chain_file = Path(odb_path).with_suffix(".chains")
    if chain_file.exists():
        current = None
        for line in chain_file.read_text().splitlines():
            if line.startswith("chain "):
                _, bit, clock, scan_in, scan_out, count = line.split()
                current = {"bit": int(bit), "clock": clock, "scan_in": scan_in, "scan_out": scan_out, "flops": []}
                chains.append(current)
            elif line.strip():
                current["flops"].append(line.strip())
    def source(net):
        # the flop or port behind a net, through buffers
        for _ in range(32):
            if net is None:
                return None
            inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if inputs:
                return inputs[0]
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[0].getInst()
            if not re.match(r"(BUF|HB)", inst.getMaster().getName()):
                return inst.getName()
            net = inst.findITerm("A").getNet()
        return None

    broken = []
    for chain in chains:
        previous = chain["scan_in"]
        for name in chain["flops"]:
            inst = block.findInst(name)
            if inst is None or not inst.getMaster().getName().startswith("SDFH"):
                broken.append(f"{name} is no scan flop")
                break
            if source(inst.findITerm("SI").getNet()) != previous:
                broken.append(f"{name} is not fed by the previous stage of chain {chain['bit']}")
                break
            previous = name
        out_net = block.findBTerm(chain["scan_out"]).getNet()
        if source(out_net) != previous:
            broken.append(f"{chain['scan_out']} is not driven by the last stage of chain {chain['bit']}")
        chain["flops"] = len(chain["flops"])
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"DFFH", inst.getMaster().getName())]
    facts["scan"] = {"chains": chains, "broken": broken, "scan_flops": scan_flops, "plain_flops": plain_flops[:20]}

    # spares: present, unchained, every input on its listed tie cell, every output open, clear of the channels
    chained = {name for chain in chain_file.read_text().splitlines() if chain.startswith("  ")
               for name in [chain.strip()]} if chain_file.exists() else set()
    listed = read_spares(SPARE_LIST) if SPARE_LIST.exists() else {}
    ties = {entry["tie"] for entry in listed.values()}
    channels = []
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        width = BANK_CHANNEL_UM if macro["master"] == "fakeram7_64x256" else CHANNEL_UM
        channels.append([x1, y1, x2, y2])
        channels.append([x2, y1, x2 + width, y2] if macro["orient"] == "MY" else [x1 - width, y1, x1, y2])
    spares = {"listed": len(listed), "flops": 0, "missing": [], "wrong_master": [], "unlisted": [], "chained": [],
              "untied": [], "driving": [], "in_channel": []}
    for name, entry in listed.items():
        inst = block.findInst(name)
        if inst is None:
            spares["missing"].append(name)
            continue
        master = inst.getMaster()
        if master.getName() != entry["master"]:
            spares["wrong_master"].append(f"{name} is {master.getName()}, listed as {entry['master']}")
        if master.getName().startswith("SDFH"):
            spares["flops"] += 1
        if name in chained:
            spares["chained"].append(name)
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            pin = f"{name}/{mterm.getName()}"
            if mterm.getIoType() == "INPUT":
                drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()] if net else []
                if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(TIE_MASTERS):
                    spares["untied"].append(f"{pin} is not on a tie cell")
                elif drivers[0].getName() != entry["tie"]:
                    spares["untied"].append(f"{pin} is on {drivers[0].getName()}, listed with {entry['tie']}")
            elif net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                loads = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
                         if other.getInst() != inst] + [bterm.getName() for bterm in net.getBTerms()]
                spares["driving"].append(f"{pin} drives {', '.join(loads[:3])}")
                if master.getName().startswith("SDFH") and mterm.getName() == "QN":
                    spares["chained"].append(name)
        box = [um(value) for value in (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(),
                                       inst.getBBox().yMax())]
        if any(overlaps(box, channel) for channel in channels):
            spares["in_channel"].append(name)
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and inst.getName() not in listed and inst.getName() not in ties:
            spares["unlisted"].append(inst.getName())
    facts["spares"] = spares

    settings = (ROOT / "flow" / "place.tcl").read_text()
    found = re.search(r"set_routing_layers -signal (\S+)", settings)
    facts["signal_layers"] = found.group(1) if found else None

    Path(facts_path).write_text(json.dumps(facts, indent=1))


def side_of(shape, die):
    x1, y1, x2, y2 = shape
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def judge(facts):
    failures = []
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # outline and utilization
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(aspect - 1.5) > 0.03:
        failures.append(f"core aspect {aspect:.3f}, not 3:2")
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = (facts["cell_area_um2"] + macro_area) / core_area
    print(f"utilization {utilization:.3f} (cells {facts['cell_area_um2']:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        failures.append(f"utilization {utilization:.3f} outside {UTILIZATION}")
    if facts.get("unplaced"):
        failures.append(f"{len(facts['unplaced'])} cells unplaced")

    # macros
    masters = sorted(m["master"] for m in facts["macros"])
    if masters.count("fakeram_256x64") != 12 or masters.count("fakeram7_64x256") != 2:
        failures.append(f"macros {masters}, expected 12 fakeram_256x64 and 2 fakeram7_64x256")
    for macro in facts["macros"]:
        x1, y1, x2, y2 = macro["box"]
        if macro["orient"] not in ORIENTATIONS:
            failures.append(f"{macro['name']} orientation {macro['orient']}")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"{macro['name']} placement status {macro['status']}")
        if x1 < core[0] or y1 < core[1] or x2 > core[2] or y2 > core[3]:
            failures.append(f"{macro['name']} outside the core")
        if not macro["pins_on_x0_edge"]:
            failures.append(f"{macro['name']} has pins off its x = 0 edge")
        for other in facts["macros"]:
            if other is not macro and overlaps(macro["box"], other["box"]):
                failures.append(f"{macro['name']} overlaps {other['name']}")
        # the pin edge faces east when mirrored, and its channel runs to the next macro or the core edge
        facing_east = macro["orient"] == "MY"
        edge = x2 if facing_east else x1
        limit = core[2] if facing_east else core[0]
        for other in facts["macros"]:
            if other is macro or other["box"][3] <= y1 or other["box"][1] >= y2:
                continue
            if facing_east and other["box"][0] >= edge:
                limit = min(limit, other["box"][0])
            if not facing_east and other["box"][2] <= edge:
                limit = max(limit, other["box"][2])
        channel = abs(limit - edge)
        wanted = BANK_CHANNEL_UM if macro["master"] == "fakeram7_64x256" else CHANNEL_UM
        if channel < wanted - 1e-6:
            failures.append(f"{macro['name']} pin channel {channel:.2f} um, below {wanted} um")

    # region of each macro group
    width = core[2] - core[0]
    for macro in facts["macros"]:
        center = (macro["box"][0] + macro["box"][2]) / 2 - core[0]
        if macro["master"] == "fakeram7_64x256":
            region = abs(center - width / 2) < width / 4
        elif "sample" in macro["name"].lower():
            region = center < 55
        else:
            region = center > width - 60
        if not region:
            failures.append(f"{macro['name']} is outside its region")

    # keep-outs: no rows in the buffer channels
    for macro in facts["macros"]:
        if macro["master"] == "fakeram_256x64" and macro["rows_in_channel"]:
            failures.append(f"{macro['name']} pin channel holds {macro['rows_in_channel']} rows")

    # pins by side
    die = facts["die"]
    for pin in facts["pins"]:
        if not pin["boxes"]:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, pin["name"]):
                side = side_of(pin["boxes"][0], die)
                if side != wanted:
                    failures.append(f"pin {pin['name']} on the {side} edge, wanted {wanted}")
                break
        else:
            failures.append(f"pin {pin['name']} belongs to no side")

    # reserved tracks
    for layer, entry in facts["reserved_tracks"].items():
        full_groups = entry["tracks"] // 4
        if entry["off_track"] or entry["groups_with_one"] < full_groups or entry["reserved"] > entry["groups"]:
            failures.append(f"{layer} reserved tracks {entry}, expected one in every group of four")

    # power straps and routing layers
    if not set(facts["strap_layers"]) <= STRAP_LAYERS:
        failures.append(f"power straps on {facts['strap_layers']}, allowed only on {sorted(STRAP_LAYERS)}")
    if facts["signal_layers"] != SIGNAL_LAYERS:
        failures.append(f"signal layers {facts['signal_layers']}, wanted {SIGNAL_LAYERS}")

    # padding
    padding = facts["padding"]
    if padding["pin_dense_cells"] == 0 or padding["count_without"]:
        examples = f", for example {padding['without_padding'][:5]}" if padding["without_padding"] else ""
        failures.append(f"{padding['count_without']} of {padding['pin_dense_cells']} pin-dense cells lack padding{examples}")

    # scan chains
    scan = facts["scan"]
    if not scan["chains"]:
        failures.append("no chain record beside the database")
    by_clock = {}
    for chain in scan["chains"]:
        by_clock[chain["clock"]] = by_clock.get(chain["clock"], 0) + 1
        if chain["flops"] == 0:
            failures.append(f"chain {chain['bit']} is empty")
    if by_clock != CHAINS:
        failures.append(f"chains by clock {by_clock}, expected {CHAINS}")
    if scan["broken"]:
        failures.append(f"broken chains: {scan['broken'][:5]}")
    spares = facts.get("spares", {})
    spare_flops = spares.get("flops", 0)
    if sum(chain["flops"] for chain in scan["chains"]) != scan["scan_flops"] - spare_flops:
        failures.append(f"{scan['scan_flops']} scan flops, of them {spare_flops} spares, "
                        f"{sum(chain['flops'] for chain in scan['chains'])} in chains")
    if scan["plain_flops"]:
        failures.append(f"flops without scan: {scan['plain_flops'][:5]}")

    # spares
    if not spares.get("listed"):
        failures.append("no spare is listed, or the facts hold no spares")
    for key, words in (("missing", "listed spares are missing"), ("wrong_master", "spares of another master"),
                       ("unlisted", "spare cells are not listed"), ("chained", "spares are on a chain"),
                       ("untied", "spare inputs are not tied"), ("driving", "spare outputs are not open"),
                       ("in_channel", "spares stand on a macro or in its pin channel")):
        if spares.get(key):
            failures.append(f"{len(spares[key])} {words}: {spares[key][:3]}")
    if spares.get("listed"):
        print(f"spares {spares['listed']} listed, {spare_flops} of them flops")

    return failures


def main():
    arguments = sys.argv[1:]
    fault = None
    if len(arguments) == 3 and arguments[1] == "--fault":
        fault = arguments.pop(2)
        arguments.pop(1)
    if len(arguments) != 1:
        sys.exit(__doc__)
    source = Path(arguments[0])
    if fault and source.suffix != ".odb":
        sys.exit("check_floorplan: a fault needs a database")
    if source.suffix == ".odb":
        if not SPARE_LIST.exists():
            print(f"FAIL: {SPARE_LIST} does not exist")
            sys.exit(1)
        facts_path = source.with_suffix(".fault.json" if fault else ".facts.json")
        facts_path.unlink(missing_ok=True)
        command = ["openroad", "-python", "-exit", "-no_init", str(Path(__file__).resolve()), "--extract", str(source),
                   str(facts_path)] + ([str(Path(fault).resolve())] if fault else [])
        result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
        if result.returncode or not facts_path.exists():
            print(result.stdout[-3000:], result.stderr[-3000:])
            print("FAIL: the database could not be read")
            sys.exit(1)
    else:
        facts_path = source
    failures = judge(json.loads(facts_path.read_text()))
    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if len(sys.argv) in (4, 5) and sys.argv[1] == "--extract":
        extract(*sys.argv[2:])
    else:
        main()
