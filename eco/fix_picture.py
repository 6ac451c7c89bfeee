# klayout -b -r eco/fix_picture.py -rd design=FILE -rd lefs="A B" -rd png=FILE -rd marks=FILE [-rd width=PIXELS]
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# one box per cell, macros on a layer of their own; the grid's via cells are left out
cells = layout.layer(1000, 0)
macros = layout.layer(1001, 0)
pins = layout.layer(1002, 0)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.bbox().empty() or cell.name.lower().startswith("via"):
        continue
    box = cell.bbox()
    large = box.width() > 100000 and box.height() > 100000
    cell.shapes(macros if large else cells).insert(box)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".PIN") and not info.name.startswith("TopMetal"):
        top.shapes(pins).insert(top.shapes(index))
regions = layout.find_layer(pya.LayerInfo("REGIONS"))

# marks: lines of "KIND x0 y0 x1 y1" in um, drawn over the cells
mark_colours = {"spare": 0x20a020, "used": 0xe02020}
mark_layers = []
if globals().get("marks"):
    for line in open(marks):
        kind, *values = line.split()
        if kind not in mark_colours:
            raise ValueError(f"unknown mark {kind} in {marks}")
        index = layout.layer(pya.LayerInfo(2000 + list(mark_colours).index(kind), 0))
        top.shapes(index).insert(pya.DBox(*map(float, values)))
    mark_layers = [(layout.find_layer(pya.LayerInfo(2000 + number, 0)), colour, colour, 0)
                   for number, colour in enumerate(mark_colours.values())]

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

for index, fill, frame, pattern in (
        (macros, 0xc8c8c8, 0x606060, 0),
        (cells, 0x3060b0, 0x3060b0, 0),
        (pins, 0xd02020, 0xd02020, 0),
        (regions, 0x20a020, 0x20a020, 1), *mark_layers):
    if index is None:
        continue
    node = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    if info.layer >= 0:
        node.source_layer = info.layer
        node.source_datatype = info.datatype
    else:
        node.source_name = info.name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

width = int(globals().get("width", "1200"))
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"picture: {png}, {width} x {height} pixels")
