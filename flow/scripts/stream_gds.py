# ipm GDS stream

import os
import re
import sys

import pya

# metals whose pins the kit's decks read, by GDS layer number
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
DRAWING, PIN, LABEL = 0, 2, 25

design = os.environ["DESIGN_NAME"]
platform = os.environ["PLATFORM_DIR"]

# read the DEF with absolute LEF paths
# The platform's technology file names its LEFs relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)
if top is None:
    print(f"Error: {def_file} holds no cell {design}")  # noqa: F821
    sys.exit(1)
print(f"Stream: read {def_file} with {sum(1 for _ in top.each_inst())} instances")  # noqa: F821

# replace the LEF abstracts with the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)
    print(f"Stream: merged {gds}")

# keep the design's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
if empty:
    print(f"Error: {len(empty)} cells have no layout, for example {', '.join(empty[:5])}")
    sys.exit(1)
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    print(f"Error: orphan cells {', '.join(orphans[:5])}")
    sys.exit(1)

# copy the port labels and pin shapes to the layers the decks read
# The decks take a port's name from a text on the label datatype over the metal's drawing, so
# every top-level pin text goes to the label datatype and every pin shape to the drawing.
labels = 0
shapes = 0
for number in METALS:
    pin_layer = result.find_layer(number, PIN)
    if pin_layer is None:
        continue
    label_layer = result.layer(number, LABEL)
    drawing_layer = result.layer(number, DRAWING)
    have = {(shape.text.string, shape.text.x, shape.text.y) for shape in result_top.shapes(label_layer).each(pya.Shapes.STexts)}
    drawn = pya.Region(result_top.shapes(drawing_layer))
    for shape in result_top.shapes(pin_layer).each():
        if shape.is_text():
            text = shape.text
            if (text.string, text.x, text.y) not in have:
                result_top.shapes(label_layer).insert(text)
                have.add((text.string, text.x, text.y))
                labels += 1
        elif not (pya.Region(shape.polygon) - drawn).is_empty():
            result_top.shapes(drawing_layer).insert(shape)
            shapes += 1
ports = {shape.text.string for number in METALS if result.find_layer(number, LABEL) is not None
         for shape in result_top.shapes(result.find_layer(number, LABEL)).each(pya.Shapes.STexts)}
print(f"Stream: {len(ports)} port names labelled, {labels} labels and {shapes} pin shapes copied")

result.write(gds_file)  # noqa: F821
print(f"Stream: wrote {gds_file}")  # noqa: F821
