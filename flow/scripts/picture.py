# Picture of a stage's layout, drawn by KLayout from its DEF
import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
config.macro_resolution_mode = 1
config.instance_property_name = "name"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["PICTURE_DEF"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Instance classes
# Each instance is drawn as a filled box on a layer of its own class, so
# macros, pads, spare clusters and standard cells read apart at chip scale.
classes = [
    ("spares", (), "#c000c0"),
    ("pads", ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"), "#8c8c8c"),
    ("macros", ("RM_IHPSG13",), "#3b6fb6"),
    ("cells", ("sg13g2_",), "#d9822b"),
]
class_layers = {}
for number, (name, prefixes, color) in enumerate(classes):
    class_layers[name] = layout.layer(db.LayerInfo(1000 + number, 0, name))
for instance in top.each_inst():
    master = instance.cell.name
    if str(instance.property("name")).startswith("spare_"):
        top.shapes(class_layers["spares"]).insert(instance.bbox())
        continue
    for name, prefixes, color in classes:
        if prefixes and master.startswith(prefixes):
            top.shapes(class_layers[name]).insert(instance.bbox())
            break
top.clear_insts()

view.clear_layers()
shown = [
    ("1001/0", "#8c8c8c", 0),
    ("1002/0", "#3b6fb6", 0),
    ("1003/0", "#d9822b", 0),
    ("1000/0", "#c000c0", 0),
    ("17/0", "#2e9e4f", 1),
    ("19/0", "#7a4fb0", 1),
    ("20/0", "#c03030", 1),
]
for source, color, dither in shown:
    node = lay.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
height = int(os.environ["PICTURE_HEIGHT"])
box = top.dbbox()
width = max(1, round(height * box.width() / box.height()))
view.save_image(os.environ["PICTURE_FILE"], width, height)
