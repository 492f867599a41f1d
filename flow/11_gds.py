import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
picture = os.environ["PICTURE"]
expected_vias = os.environ["VIAS"]

# VIEWS
# Every LEF is named by its full path. The platform's .lyt names its LEFs
# relative to the DEF's folder, and a DEF read from elsewhere then loses its
# signal vias with no more than a warning.
with open(def_file) as stream:
    text = stream.read()
macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", text)))
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for name in macros:
    for folder in (os.path.join(kit, "sg13g2_sram"), platform):
        if os.path.exists(os.path.join(folder, "lef", name + ".lef")):
            lefs.append(os.path.join(folder, "lef", name + ".lef"))
            gds_files.append(os.path.join(folder, "gds", name + ".gds"))
            break
    else:
        raise RuntimeError(f"no LEF for {name}")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF AND CELL LAYOUTS
# The LEF abstracts of the cells are emptied and filled from the kit's GDS.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# Every cell that the DEF places must have found its layout.
errors = []
for index in final_top.each_child_cell():
    cell = final.cell(index)
    if cell.name.startswith(("sg13g2_", "RM_IHPSG13_")) and cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
for cell in final.top_cells():
    if cell.name != design:
        errors.append(f"cell {cell.name} is not placed")

# PINS
# The map writes each pin shape to the pin purpose (datatype 2) and to the
# drawn metal (datatype 0). Any pin shape that the metal does not cover is
# copied onto it, so that the decks count it as metal.
copied = 0
labels = 0
for layer in (8, 10, 30, 50, 67, 126, 134):
    pins = pya.Region(final_top.begin_shapes_rec(final.layer(layer, 2)))
    drawn = pya.Region(final_top.begin_shapes_rec(final.layer(layer, 0)))
    missing = pins - drawn
    if not missing.is_empty():
        final_top.shapes(final.layer(layer, 0)).insert(missing)
        copied += missing.count()
    labels += final_top.shapes(final.layer(layer, 25)).size()
print(f"pin shapes copied onto drawn metal: {copied}; pin labels: {labels}")
ports = len(re.findall(r"^\s*- \S+ \+ NET ", text.split("PINS", 1)[1].split("END PINS", 1)[0], re.MULTILINE))
if labels < ports:
    errors.append(f"{labels} pin labels for {ports} ports")

# VIAS
# Each via layer must hold at least as many cuts as the database's wiring.
cut_layers = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}
with open(expected_vias) as stream:
    expected = {name: int(count) for name, count in (line.split() for line in stream if line.strip())}
for name, number in cut_layers.items():
    iterator = final_top.begin_shapes_rec(final.layer(number, 0))
    iterator.unselect_cells("sg13g2_*")
    iterator.unselect_cells("RM_IHPSG13_*")
    cuts = 0
    while not iterator.at_end():
        cuts += 1
        iterator.next()
    print(f"{name}: {cuts} cuts in the GDS, {expected.get(name, 0)} in the database")
    if cuts < expected.get(name, 0):
        errors.append(f"{name} has {cuts} cuts, the database {expected[name]}")

# The library and structure dates are written as zero, so that two builds of
# one layout give the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)

# PICTURE
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
box = final_top.dbbox()
width = 800
view.save_image(picture, width, int(width * box.height() / box.width()))

for error in errors:
    print(f"ERROR {error}")
sys.exit(1 if errors else 0)
