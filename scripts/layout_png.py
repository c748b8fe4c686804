# ----------------------------------------------------------------------------
# layout_png.py : small picture of a level's placement, for KLayout
# ----------------------------------------------------------------------------

# klayout -zz -r scripts/layout_png.py -rd def_file=... -rd png_file=...
#   -rd width=... -rd height=... -rd lef_files=a.lef,b.lef

# Instances are drawn as boxes by kind, without filler cells, wires or the
# grid, which at this scale would cover the strip in solid colour.
import os

import pya

lefs = [os.path.expandvars(path) for path in lef_files.split(",")]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView(True)
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Instance boxes by kind, filler and decap cells left out
kinds = {
    "cells":      (pya.LayerInfo(1000, 0, "cells"),      "#5b7fb8", 0),
    "memories":   (pya.LayerInfo(1001, 0, "memories"),   "#e08a2c", 0),
    "partitions": (pya.LayerInfo(1002, 0, "partitions"), "#9cc79a", 0),
    "outline":    (pya.LayerInfo(1003, 0, "outline"),    "#202020", 1),
}
layers = {kind: layout.insert_layer(info) for kind, (info, _, _) in kinds.items()}

for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "memories"
    elif name.startswith("sg13g2_"):
        kind = "cells"
    elif name == "element_partition":
        kind = "partitions"
    else:
        continue
    top.shapes(layers[kind]).insert(inst.bbox())
top.shapes(layers["outline"]).insert(top.bbox())

view.clear_layers()
for kind, (info, color, dither) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source_cellview = 0
    node.source_layer_index = layers[kind]
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16) if kind == "cells" else 0x202020
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
