"""Small PNG of a placed or routed DEF, drawn by KLayout in batch mode.

klayout -b -r flow/layout_image.py -rd def_file=X.def -rd png_file=X.png -rd width=400
"""

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "asap7_tech_1x_201209.lef",
    platform + "asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "asap7sc7p5t_28_R_1x_220121a.lef",
] + [os.path.abspath(lef) for lef in os.environ.get("MACRO_LEFS", "").split()]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# cells by Vt, macro and partition bodies, keep-outs and pins; metal is left out
shown = {"LVTN.OBS", "RVTN.OBS", "SLVTN.OBS", "M4.OBS", "PLACEMENT_BLK", "M3.PIN", "M5.PIN", "M7.PIN"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source.split(" ")[0] in shown
    layer.next()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
image_width = int(width)
image_height = max(100, int(image_width * box.height() / box.width()))
view.save_image(png_file, image_width, image_height)
