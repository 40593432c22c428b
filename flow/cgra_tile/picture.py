# Picture of the routed block from its DEF (KLayout), in the colours of the placement picture
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = [os.path.join(platform, "lef", name) for name in
             ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
              "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_256x32.lef"]]

# Cell sizes from the LEF
sizes = {}
macro = None
for lef_file in lef_files:
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# Clock nets and the trunk
# KLayout keeps no net use, so USE CLOCK and the trunk's rule are read from the DEF's NETS section. The trunk
# runs from the clock pins through the root and node buffers to the taps. The trees below the taps (clknet_*)
# are drawn as tree even though their names contain the tap's.
clock_nets = set()
trunk_nets = set()
trunk_name = re.compile(r"clk_(core|noc)_(trunk|tap)_")
with open(def_file) as design:
    for line in design:
        if line.startswith("NETS "):
            break
    name = None
    for line in design:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1].replace("\\", "")
        if "USE CLOCK" in line:
            clock_nets.add(name)
        if "NONDEFAULTRULE clock_trunk" in line or (name and trunk_name.match(name)):
            trunk_nets.add(name)
        if line.startswith("END NETS"):
            break
trunk_nets &= clock_nets

# Routing and placement
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_net_names = True
config.net_property_name = "net"
config.produce_inst_names = True
config.instance_property_name = "inst"
source = kdb.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.bbox()

picture = kdb.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0, name)
    return cell.shapes(layers[name])


# Wires by class
routing_layers = [f"M{number}" for number in range(1, 10)]
wire_count = {"signal": 0, "tree": 0, "trunk": 0}
for index in source.layer_indexes():
    if source.get_info(index).name not in routing_layers:
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net in trunk_nets:
            kind = "trunk"
        elif net in clock_nets:
            kind = "tree"
        else:
            kind = "signal"
        layer(kind).insert(shape.path if shape.is_path() else shape.polygon)
        wire_count[kind] += 1

# Cells by column
# Synthesis keeps hierarchical names only on the registers, clock gates and macros, so those carry the column
# colours, as in the placement picture, and the rest of the logic is grey.
column_name = re.compile(r"g_col\[(\d)\]")
physical = re.compile(r"(FILLER|DECAP|TAPCELL)")
cell_count = {}
for inst in top.each_inst():
    name = inst.property("inst")
    if name is None or physical.match(inst.cell.name):
        continue
    width, height = sizes[inst.cell.name]
    box = kdb.DBox(0, 0, width, height).to_itype(source.dbu).transformed(inst.trans)
    match = column_name.match(name)
    group = f"column {match.group(1)}" if match else "other"
    if inst.cell.name.startswith("fakeram"):
        group = f"macro {group}"
    layer(group).insert(box)
    cell_count[group] = cell_count.get(group, 0) + 1

# Stop on a DEF without columns, macros, clock wires or signal wires rather than draw a blank picture
expected = [f"column {column}" for column in range(4)] + [f"macro column {column}" for column in range(4)]
missing = [group for group in expected if group not in cell_count]
missing += [kind for kind, count in wire_count.items() if count == 0]
if missing:
    sys.exit(f"picture: nothing to draw for {', '.join(missing)} in {def_file}")

# Legend below the die, two rows
dbu = picture.dbu
text_height = 6.0
rows = [
    [("column 0", "column 0"), ("column 1", "column 1"), ("column 2", "column 2"), ("column 3", "column 3"),
     ("other", "other logic")],
    [("macro column 0", "SRAM macro"), ("trunk", "clock trunk"), ("tree", "clock tree"),
     ("signal", "signal routing")],
]
generator = kdb.TextGenerator.default_generator()
for row, entries in enumerate(rows):
    y = die.bottom * dbu - (row + 1) * 1.8 * text_height
    x = 2.0
    for group, label in entries:
        if group in ("tree", "trunk", "signal"):
            for level in ([0.5] if group == "trunk" else [0.2, 0.5, 0.8]):
                start = kdb.DPoint(x, y + level * text_height)
                line = kdb.DPath([start, start + kdb.DVector(text_height, 0)], 0.1)
                layer(group).insert(line.to_itype(dbu))
        else:
            layer(group).insert(kdb.DBox(x, y, x + text_height, y + text_height).to_itype(dbu))
        text = generator.text(label, dbu, text_height).moved(kdb.DVector(x + 1.6 * text_height, y).to_itype(dbu))
        layer("legend").insert(text)
        x += 1.6 * text_height + text.bbox().width() * dbu + 3.0 * text_height

# Drawing order, lowest first: fill colour, frame colour and frame width in pixels
# Qt's green, yellow, cyan and magenta are the highlight colours of the placement picture. The macros take the
# darker shade that its highlight gives them over black.
column_colours = [0x00ff00, 0xffff00, 0x00ffff, 0xff00ff]
styles = {
    "signal": (None, 0x282828, 1),
    "other": (0x404040, 0x404040, 1),
}
for column, colour in enumerate(column_colours):
    styles[f"macro column {column}"] = ((colour >> 1) & 0x7f7f7f, colour, 2)
styles["tree"] = (None, 0xd0d0d0, 1)
for column, colour in enumerate(column_colours):
    styles[f"column {column}"] = (colour, colour, 1)
styles["trunk"] = (None, 0xff2020, 3)
styles["legend"] = (0xe0e0e0, 0xe0e0e0, 1)

view = klay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, (fill, frame, width) in styles.items():
    if name not in layers:
        continue
    props = klay.LayerPropertiesNode()
    props.source = f"{picture.get_info(layers[name]).layer}/0@1"
    if fill is None:
        props.dither_pattern = 1
    else:
        props.fill_color = fill
        props.dither_pattern = 0
    props.frame_color = frame
    props.width = width
    view.insert_layer(view.end_layers(), props)

area = cell.bbox().to_dtype(dbu).enlarged(1.0, 1.0)
width = 1200
height = int(round(width * area.height() / area.width()))
view.max_hier()
view.save_image_with_options(png_file, width, height, 0, 0, 0, area, False)
print(f"picture: {png_file}, {width} x {height}")
print("wires: " + ", ".join(f"{kind} {count}" for kind, count in wire_count.items()))
print("cells: " + ", ".join(f"{group} {count}" for group, count in sorted(cell_count.items())))
print(f"clock nets: {len(clock_nets)}, trunk nets: {len(trunk_nets)}")
