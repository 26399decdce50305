#!/usr/bin/env python3

import os
import shutil
import sys
from pathlib import Path

TARGET = 0.53
TOLERANCE = 0.03
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
]


def fail(message):
    print(f"check_util: FAIL {message}")
    sys.exit(1)


def load(path):
    import odb

    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        for name in LEFS:
            if not (lef_dir / name).is_file():
                fail(f"{lef_dir / name} does not exist")
            odb.read_lef(db, str(lef_dir / name))
        odb.read_def(db.getTech(), str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def main():
    if len(sys.argv) != 2:
        fail("give one database (.odb) or DEF")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path} does not exist")
    try:
        import odb  # noqa: F401
    except ImportError:
        if shutil.which("openroad") is None:
            fail("openroad is not installed")
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", __file__, str(path)])

    block = load(path)
    um2 = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um2
    if core_area <= 0:
        fail(f"{path} has no core area (no rows)")

    # fill, decap and taps are left out
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        area = master.getWidth() * master.getHeight() / um2
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
            cells += 1
    if cells == 0:
        fail(f"no standard cells found in {path}")
    if unplaced:
        print(f"note: {unplaced} instances are not placed yet")

    utilization = (cell_area + macro_area) / core_area
    difference = utilization - TARGET
    print(f"core {core.dx() / block.getDbUnitsPerMicron():.2f} x {core.dy() / block.getDbUnitsPerMicron():.2f} um, "
          f"{core_area:.1f} um2")
    print(f"standard cells {cells}, {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"utilization {100 * utilization:.1f}%, target {100 * TARGET:.0f}%, "
          f"difference {100 * difference:+.1f} points")
    if abs(difference) > TOLERANCE:
        fail(f"utilization is more than {100 * TOLERANCE:.0f} points from the target")
    print("check_util: PASS")


if __name__ == "__main__":
    main()
