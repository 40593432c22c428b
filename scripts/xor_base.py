# XOR of every layer below M1 between two GDS files of cgra_tile (KLayout)
import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: xor_base.py A0.gds B0.gds")

# ASAP7 GDS numbers of M1 to M9 and V1 to V9. Every other layer (wells, fins, gates, diffusion, local
# interconnect, V0, implants, boundaries) belongs to the base and must match exactly.
metal_layers = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}
top_name = "cgra_tile"
tile_size = 50.0
threads = 4

layouts = []
for file_name in sys.argv[1:]:
    layout = kdb.Layout()
    layout.read(file_name)
    if layout.cell(top_name) is None:
        print(f"XOR FAIL inputs  no {top_name} in {file_name}")
        sys.exit(1)
    layouts.append(layout)
a0, b0 = layouts
if a0.dbu != b0.dbu:
    print(f"XOR FAIL inputs  database units differ ({a0.dbu}, {b0.dbu})")
    sys.exit(1)

layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in metal_layers:
            layers.add((info.layer, info.datatype))
if not layers:
    print("XOR FAIL inputs  no base layers in either file")
    sys.exit(1)


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(layout.cell(top_name).begin_shapes_rec(index))


# Each layer is compared flat, in tiles on several threads.
failures = 0
total_shapes = 0
for layer, datatype in sorted(layers):
    first = region(a0, layer, datatype)
    second = region(b0, layer, datatype)
    first.merged_semantics = True
    second.merged_semantics = True
    processor = kdb.TilingProcessor()
    processor.tile_size(tile_size, tile_size)
    processor.threads = threads
    processor.dbu = a0.dbu
    processor.input("a", first)
    processor.input("b", second)
    difference = kdb.Region()
    processor.output("x", difference)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"xor {layer}/{datatype}")
    count = difference.count()
    total_shapes += first.count()
    status = "PASS" if count == 0 else "FAIL"
    if count:
        failures += 1
        box = difference.bbox()
        where = f", first at ({box.left * a0.dbu:.3f}, {box.bottom * a0.dbu:.3f})"
    else:
        where = ""
    print(f"{status} xor {layer}/{datatype}  {first.count()} and {second.count()} shapes, {count} differ{where}")

print(f"{len(layers)} base layers, {total_shapes} shapes in the first file")
print("XOR FAIL" if failures else "XOR PASS")
sys.exit(1 if failures else 0)
