# Picture of the routed block from its DEF (KLayout): cells by their M1, macros by their obstructions,
# and the routing on M4 to M7
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]

technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef"]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_obstructions = True
# The supply grid would cover the rest.
options.lefdef_config.produce_special_routing = False

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()

# layer and datatype: colour, drawn as a solid fill. The macros show by their M4 obstructions.
shown = {
    (19, 0): 0xa0a0a0,
    (40, 0): 0x3060d0,
    (50, 0): 0xd03030,
    (60, 0): 0x20a040,
    (70, 0): 0xd09000,
}
view.clear_layers()
for (number, datatype), colour in shown.items():
    props = klay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox().to_dtype(layout.dbu)
width = 1200
height = max(200, int(round(width * box.height() / box.width())))
view.save_image_with_options(png_file, width, height, 0, 0, 0, box, False)
print(f"picture: {png_file}, {width} x {height}")
