import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
routed = "--routed" in sys.argv[3:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]
lefdef.produce_routing = routed
lefdef.produce_special_routing = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
options.lefdef_config = lefdef

# cells and macros with their LEF shapes
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_path, 1400, 940)
print(f"picture: wrote {png_path}")
