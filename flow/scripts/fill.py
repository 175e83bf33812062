# Activ, GatPoly and extra metal fill, added after the kit's metal fill
import time

import klayout.db as db

start = time.time()


def report(message):
    print(f"fill: {time.time() - start:6.1f} s  {message}", flush=True)


layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
report(f"read {input}, top cell {top.name}")


def um(value):
    return round(value / dbu)


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes(number, datatype):
    return db.Region(top.begin_shapes_rec(layer(number, datatype)))


# Fill cell
fill_cell = layout.create_cell(f"{top.name}_fill")
top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))

# Chip area
# Fill stays 4.9 um inside the seal ring, the Seal.b spacing of Activ.
seal_ring = layer(39, 0)
chip = shapes(39, 0).holes().sized(-um(4.9))

# Cell outlines and macros
# An instance blocks Activ and GatPoly fill over the extent of its front-end
# layers, which covers the NWell overhang of the standard cells. Macros are
# the instances that carry the SRAM marker.
feol_layers = [layer(*pair) for pair in [
    (1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
    (31, 0), (32, 0), (44, 0), (46, 21)]]
sram_marker = layer(25, 0)
feol_boxes = {}
outlines = db.Region()
macros = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox_per_layer(seal_ring).empty():
        continue
    if cell.cell_index() not in feol_boxes:
        feol_boxes[cell.cell_index()] = db.Box()
        for index in feol_layers:
            feol_boxes[cell.cell_index()] += cell.bbox_per_layer(index)
    for placement in instance.cell_inst.each_cplx_trans():
        if not feol_boxes[cell.cell_index()].empty():
            outlines.insert(feol_boxes[cell.cell_index()].transformed(placement))
        if not cell.bbox_per_layer(sram_marker).empty():
            macros.insert(cell.bbox().transformed(placement))
outlines.merge()
report(f"{outlines.count()} outline polygons, {macros.count()} macros")

# Activ and GatPoly room
# A 1.1 um margin round the outlines covers AFil.c, AFil.d, GFil.d and GFil.e.
# Bond pad openings are kept 11.2 um clear, the Pad.d1R spacing of Activ.
pads = shapes(41, 0)
feol_room = chip - outlines.sized(um(1.1)) - pads.sized(um(11.2)) - shapes(1, 23) - shapes(5, 23)
report(f"Activ and GatPoly room {feol_room.area() * dbu * dbu:.0f} um2")

# Activ and GatPoly tiles
# Each tile holds an Activ box at its lower left and a GatPoly bar 0.2 um to
# its right, with free strips on the right and on top that keep abutting
# tiles of any size at the AFil.b and GFil.c spacings. Activ and GatPoly
# never overlap, so GFil.j does not apply.
# The wide tiles give GatPoly the larger share: on the 52% outline the
# cells bring less GatPoly than on the r09 die, and with equal shares
# (2.0 um of Activ in a 4.6 um tile) the global GatPoly density was 14.78%
# against 15% while Activ stood at 36.76% against 35% (run r12). With
# 1.75 um of Activ the same room gives about 36.1% and 15.4%.
activ_fill = layer(1, 22)
gatpoly_fill = layer(5, 22)
gap = 0.2
room = feol_room
for width, height, activ_width in [(4.6, 4.8, 1.75), (2.3, 4.8, 1.0), (4.6, 2.4, 1.75)]:
    tile = layout.create_cell(f"ActGatP_FILL_{round(width * 1000)}x{round(height * 1000)}")
    tile.shapes(activ_fill).insert(db.DBox(0, 0, activ_width, height - 0.42))
    tile.shapes(gatpoly_fill).insert(db.DBox(activ_width + gap, 0, width - gap, height - 0.8))
    partly, untouched = db.Region(), db.Region()
    fill_cell.fill_region(room, tile.cell_index(), db.DBox(0, 0, width, height).to_itype(dbu), db.Point(0, 0), partly, db.Vector(0, 0), untouched)
    room = partly + untouched
activ_added = db.Region(fill_cell.begin_shapes_rec(activ_fill)).area() * dbu * dbu
gatpoly_added = db.Region(fill_cell.begin_shapes_rec(gatpoly_fill)).area() * dbu * dbu
report(f"added Activ {activ_added:.0f} um2, GatPoly {gatpoly_added:.0f} um2")

# Metal tiles below target
# The kit's squares sit on a fixed grid and find no place between the dense
# signal wires of the centre channel. Every 100 um tile whose density is
# below 30% therefore gets rectangles fitted into its free room.
tile_size = 100.0
target = 0.30
die = top.dbbox()


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(ix, iy)] = area


def low_tiles(metal, filler):
    processor = db.TilingProcessor()
    processor.threads = 4
    processor.dbu = dbu
    processor.frame = die
    processor.tile_origin(die.left, die.bottom)
    processor.tile_size(tile_size, tile_size)
    processor.input("metal", top.begin_shapes_rec(metal))
    processor.input("filler", top.begin_shapes_rec(filler))
    areas = TileAreas()
    processor.output("areas", areas)
    processor.queue("_output(areas, ((metal + filler) & _tile).area)")
    processor.execute("metal density")
    tiles = []
    for (ix, iy), area in sorted(areas.areas.items()):
        box = db.DBox(die.left + ix * tile_size, die.bottom + iy * tile_size,
                      die.left + (ix + 1) * tile_size, die.bottom + (iy + 1) * tile_size) & die
        if area * dbu * dbu < target * box.area():
            tiles.append(box.to_itype(dbu))
    return tiles


# Metal fill area
# Extra metal stays inside the pad ring. Metal1 to Metal4 also stay out of
# the macros, whose layouts use those layers, while Metal5 may cross them.
core = outlines.holes() & chip
core_without_macros = core - macros
trans_marker = shapes(26, 0).sized(um(1.0))
no_metal_fill = shapes(160, 0)

# Metal fill rectangles
# Rectangles of 4.5 um down to 1 um (MFil.a1, MFil.a2) are fitted largest
# first, 0.42 um from metal and from each other (MFil.c, MFil.b) and 1 um
# from TRANS. Room and rectangles are both grown by half the spacing before
# fitting, because with per-polygon alignment the fill can place two
# neighbours closer than one step apart. Each tile's room ends 0.21 um
# short of its edges, so that rectangles of neighbouring tiles keep the
# spacing too.
space = um(0.42)
piece_sizes = [(4.5, 4.5), (4.5, 2.5), (2.5, 4.5), (1.8, 4.5), (4.5, 1.8), (1.4, 4.5), (4.5, 1.4), (1.0, 4.5), (4.5, 1.0),
               (1.8, 1.8), (1.0, 2.5), (2.5, 1.0), (1.0, 1.4), (1.4, 1.0), (1.0, 1.0)]
for name, number in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    metal = layer(number, 0)
    filler = layer(number, 22)
    fill_area = core if name == "Metal5" else core_without_macros
    blocked = trans_marker + no_metal_fill + shapes(number, 23) + shapes(number, 24)
    pieces = []
    for width, height in piece_sizes:
        piece = layout.create_cell(f"Met{name[-1]}_FILL_{round(width * 1000)}x{round(height * 1000)}")
        piece.shapes(filler).insert(db.DBox(0, 0, width, height))
        pieces.append((piece.cell_index(), db.DBox(0, 0, width, height).to_itype(dbu).enlarged(space // 2, space // 2)))

    tiles = low_tiles(metal, filler)
    before = db.Region(fill_cell.begin_shapes_rec(filler)).area()
    for box in tiles:
        search = box.enlarged(um(1.0), um(1.0))
        nearby = db.Region(top.begin_shapes_rec_touching(metal, search)) + db.Region(top.begin_shapes_rec_touching(filler, search))
        room = (fill_area & db.Region(box.enlarged(-space // 2, -space // 2))) - nearby.sized(space) - blocked
        room = room.sized(space // 2)
        for piece, piece_box in pieces:
            partly, untouched = db.Region(), db.Region()
            fill_cell.fill_region(room, piece, piece_box, db.Vector(piece_box.width(), 0), db.Vector(0, piece_box.height()),
                                  None, partly, db.Vector(0, 0), untouched)
            room = partly + untouched
    added = (db.Region(fill_cell.begin_shapes_rec(filler)).area() - before) * dbu * dbu
    report(f"{name}: {len(tiles)} tiles below {target:.0%}, added {added:.0f} um2")

# Flat fill cell
# The kit's density deck reads the fill several times faster as flat boxes
# than as 400,000 placements of small cells.
fill_cell.flatten(True)
for cell in [cell for cell in layout.each_cell() if cell.is_top() and cell.cell_index() != top.cell_index()]:
    cell.delete()

layout.write(output)
report(f"wrote {output}")
