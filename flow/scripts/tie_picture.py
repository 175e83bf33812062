# Picture of one spare cluster's tie wiring, drawn by KLayout from a DEF
#
# The cluster's cells are outlined in magenta and the other cells in grey.
# The wires of its tie nets are drawn on Metal2 (blue) and Metal3 (green),
# every other net's Metal2 and Metal3 faintly, and a cell with a tied input
# that a fix cannot cut on a Metal2 segment of its own (the finishing
# stage's list of misses) is outlined in red.
#
#   PICTURE_LEFS   technology, cell, macro and pad LEF
#   PICTURE_DEF    the routed DEF
#   TIE_CLUSTER    the cluster's prefix, such as spare_04
#   TIE_MISSES     build/flow/reports/6_final_ties.misses
#   PICTURE_FILE   the PNG to write
import os

import klayout.db as db
import klayout.lay as lay

cluster = os.environ["TIE_CLUSTER"]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.read_lef_with_def = False
config.net_property_name = "net"
config.instance_property_name = "name"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["PICTURE_DEF"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

missed = set()
with open(os.environ["TIE_MISSES"]) as misses:
    for line in misses:
        fields = line.split()
        if len(fields) == 2:
            missed.add(fields[1].split("/")[0])

def new_layer(number, name):
    return layout.layer(db.LayerInfo(2000 + number, 0, name))

layers = {name: new_layer(number, name) for number, name in enumerate(
    ["cells", "cluster", "missed", "other_m2", "other_m3", "tie_m2", "tie_m3"])}

# Window: the cluster's cells and 6 um around them
window = db.Box()
for instance in top.each_inst():
    if str(instance.property("name")).startswith(cluster + "_"):
        window += instance.bbox()
if window.empty():
    raise SystemExit(f"tie_picture: no cell of {cluster} in the DEF")
window = window.enlarged(round(6.0 / layout.dbu), round(6.0 / layout.dbu))

for instance in top.each_inst():
    box = instance.bbox()
    if not box.overlaps(window) or instance.cell.is_proxy() and instance.cell.name.startswith("VIA"):
        continue
    name = str(instance.property("name"))
    if name.startswith(cluster + "_"):
        layer = layers["missed"] if name in missed else layers["cluster"]
    elif instance.property("name") is None:
        continue
    else:
        layer = layers["cells"]
    top.shapes(layer).insert(box)

tie_prefixes = (cluster + "_high", cluster + "_low")
for source, other, tie in (("Metal2", "other_m2", "tie_m2"), ("Metal3", "other_m3", "tie_m3")):
    index_of = layout.find_layer(db.LayerInfo(source))
    if index_of is None:
        raise SystemExit(f"tie_picture: no layer {source} in the DEF")
    for shape in top.shapes(index_of).each_overlapping(window):
        net = str(shape.property("net") or "")
        target = layers[tie] if net.startswith(tie_prefixes) else layers[other]
        top.shapes(target).insert(shape)
top.clear_insts()

view.clear_layers()
shown = [
    (layers["other_m3"], "#cfe8d4", 0),
    (layers["other_m2"], "#d6e0f0", 0),
    (layers["cells"], "#a0a0a0", 1),
    (layers["cluster"], "#c000c0", 1),
    (layers["missed"], "#e00000", 1),
    (layers["tie_m3"], "#2e9e4f", 0),
    (layers["tie_m2"], "#1f4fd0", 0),
]
for layer, color, dither in shown:
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    node.width = 2 if layer in (layers["cluster"], layers["missed"]) else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(db.DBox(window.left * layout.dbu, window.bottom * layout.dbu,
                      window.right * layout.dbu, window.top * layout.dbu))
height = 900
width = max(1, round(height * window.width() / window.height()))
view.save_image(os.environ["PICTURE_FILE"], width, height)
print(f"tie_picture: {cluster}, window {window.width() * layout.dbu:.1f} x {window.height() * layout.dbu:.1f} um, "
      f"{len([m for m in missed if m.startswith(cluster + '_')])} cells with a missed tie")
