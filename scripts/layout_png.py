# ----------------------------------------------------------------------------
# layout_png.py : small picture of a placed level, for KLayout
# ----------------------------------------------------------------------------

# klayout -zz -r scripts/layout_png.py -rd def_file=... -rd png_file=...
#   -rd width=... -rd height=... -rd lef_files=a.lef,b.lef

import os

import pya

lefs = [os.path.expandvars(path) for path in lef_files.split(",")]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
