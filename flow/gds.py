import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# technology, with the LEF views that the layout was made with
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]
lefdef.read_lef_with_def = False

# cell layouts
# the SRAMs have no GDS in the kit and stay as their LEF abstracts
cell_layouts = []
for flavour in ("R", "L", "SL"):
    cell_layout = db.Layout()
    cell_layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell("plumbago_eq")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(gds_path)
print(f"gds: wrote {gds_path}")
