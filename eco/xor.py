# usage: python eco/xor.py BASE.gds RESPIN.gds LAYERS.lyp TOP [THREADS]
# XOR of the base and respin GDS on every layer below M1
import re
import sys

import klayout.db as db

base_path, respin_path, properties, top_name = sys.argv[1:5]
threads = int(sys.argv[5]) if len(sys.argv) > 5 else 4

# M1 and up, with their vias, by layer number from the layer properties
names = re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+([MV])(\d+)\b", open(properties).read())
interconnect = {int(number) for number, kind, index in names if int(index) >= 1}
if not interconnect:
    sys.exit(f"FAIL xor: no metal layers named in {properties}")


def top_cell(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        sys.exit(f"FAIL xor: no cell {top_name} in {path}")
    return layout, cell


base, base_top = top_cell(base_path)
respin, respin_top = top_cell(respin_path)
if base.dbu != respin.dbu:
    sys.exit(f"FAIL xor: database units differ ({base.dbu} and {respin.dbu})")

layers = sorted({(info.layer, info.datatype) for layout in (base, respin)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())
                 if info.layer not in interconnect})


def shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
    region.merged_semantics = True
    return region


# Flat, in tiles over the union of both outlines, so that a whole top fits.
faults = 0
compared = 0
for layer in layers:
    first = shapes(base, base_top, layer)
    second = shapes(respin, respin_top, layer)
    if first.count() != second.count():
        print(f"layer {layer[0]}/{layer[1]}: {first.count()} shapes in the base, {second.count()} in the respin")
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(100.0, 100.0)
    processor.input("first", first)
    processor.input("second", second)
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, first ^ second)")
    processor.execute(f"xor {layer[0]}/{layer[1]}")
    compared += 1
    if not difference.is_empty():
        faults += difference.count()
        box = difference.bbox()
        print(f"layer {layer[0]}/{layer[1]}: {difference.count()} shapes differ, within "
              f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) to "
              f"({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")

if compared == 0:
    sys.exit("FAIL xor: no layer below M1 in either file")
verdict = "PASS" if faults == 0 else "FAIL"
print(f"{verdict} xor: {compared} layers below M1 compared, {faults} differing shapes")
sys.exit(0 if faults == 0 else 1)
