import os

import pya

gds_file = os.environ["GDS"]
picture = os.environ["PICTURE"]

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
microns = round(1.0 / layout.dbu)

# SUPPLY SHAPES
# Only the top cell's own metal is read, so cells and SRAMs add nothing, but
# the cuts sit in via cells below it. Metal5 also carries signal routes, so
# only its shapes wider than 1.5 um (the straps over the SRAMs and the ring)
# are kept. klayout exits 0 on sys.exit with a message, so faults are raised
# as errors.
grid = pya.Layout()
grid.dbu = layout.dbu
grid_top = grid.create_cell(top.name)
layers = {
    "Metal5": (67, 0, 0x3070ff),
    "TopMetal1": (126, 0, 0xff9020),
    "TopVia1": (125, 0, 0x202020),
}
for name, (number, datatype, color) in layers.items():
    shapes = pya.Region(top.shapes(layout.layer(number, datatype)))
    if name == "TopVia1":
        shapes = pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    if name == "Metal5":
        shapes = shapes.sized(-int(0.75 * microns)).sized(int(0.75 * microns))
    if shapes.is_empty():
        raise RuntimeError(f"no {name} shapes in {gds_file}")
    grid_top.shapes(grid.layer(number, datatype)).insert(shapes)

# MACRO OUTLINES
outline = grid.layer(235, 0)
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        grid_top.shapes(outline).insert(pya.Box(instance.bbox()))
        macros += 1
grid_top.shapes(outline).insert(pya.Box(top.bbox()))

# PICTURE
scratch = picture + ".gds"
grid.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
styles = [(235, 0, 0x909090, 1)] + [(number, datatype, color, 0) for number, datatype, color in layers.values()]
for number, datatype, color, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 800
view.save_image(picture, width, int(width * box.height() / box.width()))
os.remove(scratch)
print(f"grid picture {picture}: {macros} macro outlines")
