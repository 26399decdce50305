#!/usr/bin/env python3

import collections
import os
import re
import shutil
import sys
from pathlib import Path

SLVT_LIMIT = 0.28
CELL_NAME = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+[\\\w]", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"check_vt: FAIL {message}")
    sys.exit(1)


def count_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    counts = collections.Counter()
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        counts[found.group(1) if found else master.getName()] += 1
    return counts


def count_netlist(path):
    counts = collections.Counter()
    for cell, flavour in CELL_NAME.findall(path.read_text()):
        if not cell.startswith(PHYSICAL):
            counts[flavour] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        fail("give one netlist (.v) or database (.odb)")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path} does not exist")

    # a database needs OpenROAD's Python, so the script runs again under it
    if path.suffix == ".odb":
        try:
            import odb  # noqa: F401
        except ImportError:
            if shutil.which("openroad") is None:
                fail("openroad is not installed")
            os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", __file__, str(path)])
        counts = count_database(path)
    else:
        counts = count_netlist(path)

    unknown = {name: count for name, count in counts.items() if name not in ("R", "L", "SL")}
    if unknown:
        fail(f"cells of no known flavour: {dict(list(unknown.items())[:5])}")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells found in {path}")

    share = counts["SL"] / total
    print(f"cells {total}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}")
    print(f"SLVT share {100 * share:.1f}%, limit {100 * SLVT_LIMIT:.0f}%")
    if share > SLVT_LIMIT:
        fail(f"SLVT share {100 * share:.1f}% is over the limit")
    print("check_vt: PASS")


if __name__ == "__main__":
    main()
