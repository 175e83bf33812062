# Picture of the routing demand per global-route cell, from congestion.tcl
import csv
import os

import klayout.db as db
import klayout.lay as lay

# Demand over capacity, the worse of the two directions
bins = [
    (0.5, 0.7, "#fff3a0"),
    (0.7, 0.9, "#ffb347"),
    (0.9, 1.0, "#e8473c"),
    (1.0, 1e9, "#9b1fa8"),
]

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("congestion")
bin_layers = [layout.layer(db.LayerInfo(100 + k, 0)) for k in range(len(bins))]
macro_layer = layout.layer(db.LayerInfo(10, 0))
die_layer = layout.layer(db.LayerInfo(11, 0))


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


cells = 0
with open(os.environ["CONGESTION_CSV"]) as table:
    for row in csv.reader(table):
        if row[0] == "x0_um":
            continue
        if row[0] == "macro":
            top.shapes(macro_layer).insert(box(row[1:5]))
            continue
        if row[0] == "die":
            top.shapes(die_layer).insert(db.DPath([db.DPoint(0, 0), db.DPoint(0, float(row[4])),
                                                   db.DPoint(float(row[3]), float(row[4])),
                                                   db.DPoint(float(row[3]), 0), db.DPoint(0, 0)], 8.0))
            continue
        cells += 1
        vertical, vertical_capacity, horizontal, horizontal_capacity = (float(value) for value in row[4:8])
        ratios = []
        for demand, capacity in ((vertical, vertical_capacity), (horizontal, horizontal_capacity)):
            if capacity > 0:
                ratios.append(demand / capacity)
            elif demand > 0:
                ratios.append(1e6)
        ratio = max(ratios) if ratios else 0.0
        for layer, (low, high, color) in zip(bin_layers, bins):
            if low <= ratio < high:
                top.shapes(layer).insert(box(row[0:4]))
if cells == 0:
    raise RuntimeError("congestion_map: no cells in " + os.environ["CONGESTION_CSV"])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for layer, color, frame in [(macro_layer, "#3b6fb6", "#3b6fb6"), (die_layer, "#404040", "#404040")] + \
        [(layer, spec[2], spec[2]) for layer, spec in zip(bin_layers, bins)]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.source_cellview = index
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["CONGESTION_PNG"], 520, 1200)
print("congestion_map: %d cells drawn to %s" % (cells, os.environ["CONGESTION_PNG"]))
