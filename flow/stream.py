# klayout -zz -r flow/stream.py -rd design=TOP -rd def_file=FILE -rd lefs="A B" -rd gds="A B"
#         -rd tech=FILE.lyt -rd layer_map=FILE.map -rd out=FILE.gds
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths in the .lyt count from the DEF's folder, so name them in full
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.map_file = layer_map

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"stream: no cell {design} in the DEF")
    sys.exit(1)

# cell views from the LEF make way for the kit's layouts
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        placed.add(cell.name)
        cell.clear()
for file in gds.split():
    layout.read(file)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.name in placed and cell.is_empty():
        print(f"stream: {cell.name} has no layout")
        errors += 1

# every pin shape of the top cell lies on drawn metal
metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
pins = 0
for number, name in metals.items():
    pin_layer = result.find_layer(number, 2)
    drawn_layer = result.find_layer(number, 0)
    if pin_layer is None:
        continue
    pin_region = pya.Region(result_top.shapes(pin_layer))
    pins += pin_region.count()
    drawn = pya.Region(result_top.shapes(drawn_layer)) if drawn_layer is not None else pya.Region()
    bare = pin_region - drawn
    if not bare.is_empty():
        print(f"stream: {bare.count()} pin shapes on {name} have no drawn metal")
        errors += 1
print(f"stream: {pins} pin shapes on the top cell")

if errors:
    print(f"stream: {errors} errors, no GDS written")
    sys.exit(1)
result.write(out)
print(f"stream: {out}")
