#!/usr/bin/env python3
"""Parasitics for the ECO session: the routed SPEF for every net as routed, and the placement estimate
for each net that the ECO created or whose pins it changed.

A timer that reads the routed SPEF leaves every net that the SPEF does not name without wires, so that a
new clock stage appeared to drive its 30 um of wire for nothing (ECO stage of build R5). This writes the
routed SPEF without the changed nets and appends their estimated networks, in the routed file's units.

usage: merge_spef.py ROUTED ESTIMATE NAMES OUT   (NAMES holds one net name a line)
"""
import sys

UNITS = {"C_UNIT": {"FF": 1e-15, "PF": 1e-12}, "R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


def header_units(path):
    units = {}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if words and words[0].lstrip("*") in UNITS:
                key = words[0].lstrip("*")
                units[key] = float(words[1]) * UNITS[key][words[2].upper()]
            if line.startswith("*D_NET"):
                break
    if set(units) != set(UNITS):
        sys.exit(f"merge_spef: no capacitance or resistance unit in {path}")
    return units


def name_map(path):
    names = {}
    with open(path) as spef:
        inside = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                inside = True
                continue
            if inside:
                if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                        or line.startswith("*GROUND_NETS"):
                    break
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
    return names


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    routed, estimate, names_file, out_path = sys.argv[1:]
    with open(names_file) as names_in:
        changed = {line.strip() for line in names_in if line.strip()}
    routed_units = header_units(routed)
    estimate_units = header_units(estimate)
    cap_scale = estimate_units["C_UNIT"] / routed_units["C_UNIT"]
    res_scale = estimate_units["R_UNIT"] / routed_units["R_UNIT"]
    routed_names = name_map(routed)
    estimate_names = name_map(estimate)

    dropped = 0
    added = set()
    with open(out_path, "w") as out:
        with open(routed) as spef:
            skipping = False
            for line in spef:
                if line.startswith("*D_NET"):
                    token = line.split()[1]
                    skipping = routed_names.get(token, token) in changed
                    dropped += skipping
                if not skipping:
                    out.write(line)
                elif line.startswith("*END"):
                    skipping = False
        with open(estimate) as spef:
            copying = False
            section = ""
            for line in spef:
                words = line.split()
                if line.startswith("*D_NET"):
                    name = estimate_names.get(words[1], words[1])
                    copying = name in changed
                    if copying:
                        added.add(name)
                        out.write(f"\n*D_NET {name} {float(words[2]) * cap_scale:.6g}\n")
                    continue
                if not copying:
                    continue
                if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                    section = words[0]
                    out.write(line)
                elif line.startswith("*END"):
                    out.write(line)
                    copying = False
                elif section == "*CAP" and len(words) >= 3:
                    out.write(" ".join(words[:-1] + [f"{float(words[-1]) * cap_scale:.6g}"]) + "\n")
                elif section == "*RES" and len(words) == 4:
                    out.write(" ".join(words[:-1] + [f"{float(words[-1]) * res_scale:.6g}"]) + "\n")
                elif section == "*CONN" or not words:
                    out.write(line)
                else:
                    sys.exit(f"merge_spef: unparsed line in {estimate}: {line.strip()}")
    missing = changed - added
    if missing:
        sys.exit(f"merge_spef: {len(missing)} changed nets have no estimate, such as {sorted(missing)[:5]}")
    print(f"merge_spef: {dropped} routed nets replaced, {len(added)} estimated nets written")


if __name__ == "__main__":
    main()
