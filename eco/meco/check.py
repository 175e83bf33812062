#!/usr/bin/env python3
# Mask check of the metal-only ECO stream against the frozen chip
import argparse
import sys
import time

import klayout.db as db

from masks import Masks

parser = argparse.ArgumentParser(description="XOR the ECO's final GDS against the frozen GDS and the ECO's own stream.")
parser.add_argument("--frozen", required=True, help="frozen chip's final GDS")
parser.add_argument("--stream", required=True, help="ECO database streamed without fill")
parser.add_argument("--result", required=True, help="ECO's final GDS")
parser.add_argument("--layers", required=True, help="listed masks, e.g. 'Via1 Metal2 Via2'")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

start = time.time()
masks = Masks()
listed = masks.parse(args.layers)

layouts = {}
for role, path in [("frozen", args.frozen), ("stream", args.stream), ("result", args.result)]:
    layouts[role] = db.Layout()
    layouts[role].read(path)
units = {layout.dbu for layout in layouts.values()}
if len(units) != 1:
    raise SystemExit(f"meco check: database units differ: {sorted(units)}")
dbu = units.pop()


def index(role, pair):
    layout = layouts[role]
    found = layout.find_layer(*pair)
    return layout.layer(*pair) if found is None else found


pairs = sorted({(layout.get_info(i).layer, layout.get_info(i).datatype)
                for layout in layouts.values() for i in layout.layer_indexes()})

# Comparisons
# Unlisted masks must be the frozen chip's, fill included, and the ECO's own
# stream must not differ from it there either: a change on an unlisted mask
# would otherwise be dropped without notice. Wiring on listed masks must be
# the ECO stream's. The fill of listed masks is new and only reported.
comparisons = []
for pair in pairs:
    fill = masks.is_fill(*pair)
    if pair[0] in listed:
        comparisons.append((pair, "result", "frozen" if fill else "stream", not fill))
    else:
        comparisons.append((pair, "result", "frozen", True))
        if not fill:
            comparisons.append((pair, "result", "stream", True))

# Deep mode keeps the library cells hierarchical: a flat XOR of Metal1,
# with the SRAM bit cells, took 230 s, and 30 s this way.
store = db.DeepShapeStore()
store.threads = args.threads
regions = {}


def region(role, pair):
    if (role, pair) not in regions:
        layout = layouts[role]
        regions[(role, pair)] = db.Region(layout.top_cell().begin_shapes_rec(index(role, pair)), store)
    return regions[(role, pair)]


differences = []
for pair, first, second, _ in comparisons:
    if any(held != pair for _, held in regions):
        regions.clear()
    differences.append(region(first, pair) ^ region(second, pair))


# Texts are collected only where some cell holds one, because a walk over
# the whole hierarchy is slow on the layers that the SRAM bit cells use.
def texts(role, pair):
    layout = layouts[role]
    layer = index(role, pair)
    if all(next(cell.shapes(layer).each(db.Shapes.STexts), None) is None for cell in layout.each_cell()):
        return set()
    iterator = layout.top_cell().begin_shapes_rec(index(role, pair))
    iterator.shape_flags = db.Shapes.STexts
    found = set()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


# Results
failed = 0
print(f"{'layer':>8}  {'purpose':<20} {'compared':<16} {'polygons':>9} {'area um2':>12} {'texts':>6}  verdict")
for (pair, first, second, must_match), region in zip(comparisons, differences):
    text_count = len(texts(first, pair) ^ texts(second, pair))
    polygons = region.count()
    if must_match:
        verdict = "ok" if polygons == 0 and text_count == 0 else "DIFFERS"
    else:
        verdict = "new fill"
    if verdict == "DIFFERS":
        failed += 1
    label = masks.label(*pair)
    area = region.area() * dbu * dbu
    print(f"{pair[0]:>5}/{pair[1]:<2}  {label:<20} {first + '^' + second:<16} {polygons:>9} {area:>12.3f} {text_count:>6}  {verdict}")
    if verdict == "DIFFERS":
        for polygon in list(region.flatten().each())[:3]:
            print(f"{'':>10}at {polygon.bbox().to_dtype(dbu)}")

print(f"meco check: {time.time() - start:.1f} s, {len(comparisons)} comparisons, {failed} differ")
if failed:
    print("meco check: FAIL")
    sys.exit(1)
print("meco check: PASS")
