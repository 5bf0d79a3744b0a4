# ==============================================================================
# layout_picture.py
# Small PNG of a placed level, from its DEF
# ==============================================================================

import os

import pya

# Set by klayout -rd: definition, picture, width, and lefs (extra LEF files, blank-separated)
width = int(width)
extra = lefs.split() if "lefs" in globals() else []
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

# ---- Views -------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef")] + extra
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()

# ---- Picture -----------------------------------------------------------------

box = view.cellview(0).layout().top_cell().dbbox()
height = max(120, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
