# A bad B0 GDS for check-b0-bad: one standard cell of the top cell moved by a site (54 nm)
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.cell("cgra_tile")
for instance in top.each_inst():
    if instance.cell.name.startswith("INVx1_"):
        instance.transform(kdb.Trans(kdb.Vector(round(0.054 / layout.dbu), 0)))
        print(f"b0_bad_cell_gds: {instance.cell.name} at {instance.trans} moved by 0.054 um")
        break
else:
    sys.exit("b0_bad_cell_gds: no INVx1 instance in the top cell")
layout.write(sys.argv[2])
