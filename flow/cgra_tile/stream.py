# GDS of cgra_tile from the final DEF, with the kit's cell layouts as instances (KLayout)
import os
import sys

import klayout.db as kdb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]
vts = ["L", "SL", "R"]

# The platform's technology gives the layer map. Its LEF paths would count from the DEF's folder, where
# they would not be found (the vias then vanish with a warning only), so they are given in full here.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", "fakeram7_256x32.lef")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell("cgra_tile")
if top is None:
    sys.exit("stream: no cgra_tile in " + def_file)

# The cells' abstracts give way to their layouts. Vias generated from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

out = kdb.Layout()
out.dbu = layout.dbu
out_top = out.create_cell("cgra_tile")
out_top.copy_tree(top)

# The kit has no layout for the SRAM, which stays an empty cell (a black box for the decks).
errors = 0
for cell in out.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram7_"):
            print(f"stream: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"stream: ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != "cgra_tile" and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

out.write(gds_file)
print(f"stream: wrote {gds_file}, {sum(1 for _ in out.each_cell())} cells, "
      f"{out_top.child_instances()} instances in the top cell")
