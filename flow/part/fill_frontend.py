import sys

import klayout.db as kdb

# Activ filler squares in the partition's own cell, outside every cell outline
# and macro, kept from the front-end layers by the kit's filler spaces. The
# filler cells already carry Activ and GatPoly, so only the gaps that hold no
# cell are filled (die margins, macro halos, the slit between the macros).
ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
BOUNDARY = (189, 4)
CLEARANCE = {
    (1, 0): 0.42,   # Activ (AFil.c1)
    (5, 0): 1.1,    # GatPoly (AFil.c)
    (6, 0): 1.1,    # Cont (AFil.c)
    (31, 0): 1.0,   # NWell (AFil.d)
    (32, 0): 1.0,   # nBuLay (AFil.d)
    (26, 0): 1.0,   # TRANS (AFil.e)
    (46, 21): 1.0,  # PWell:block, no filler inside
    (1, 23): 0.0,   # Activ:nofill
}
SIZES = (3.4, 2.0, 1.0)
SPACE = 1.0

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{source} has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer(pair):
    index = layout.find_layer(*pair)
    return index if index is not None else layout.layer(*pair)


# free area: the die, as the top cell's boundary gives it, less every placed
# cell's outline
boundary = layer(BOUNDARY)
free = kdb.Region(top.shapes(boundary))
if free.is_empty():
    sys.exit(f"{top.name} has no boundary shape on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
die = free.area() * dbu * dbu
outlines = kdb.Region()
for inst in top.each_inst():
    box = inst.cell.bbox_per_layer(boundary)
    if box.empty():
        box = inst.cell.bbox()
    outlines.insert(box.transformed(inst.cplx_trans))
free -= outlines
for pair, distance in CLEARANCE.items():
    shapes = kdb.Region(top.begin_shapes_rec(layer(pair)))
    if shapes.is_empty():
        continue
    free -= shapes.sized(units(distance)) if distance > 0 else shapes
free.merge()

# squares in rows and columns from each free polygon's lower left corner,
# largest first; each size fills what the larger left, and every square keeps
# the filler space to the squares placed before it
filler = layer(ACTIV_FILLER)
placed = kdb.Region()
counts = []
for size in SIZES:
    half = units(size / 2)
    step = units(size + SPACE)
    squares = kdb.Region()
    for polygon in free.each():
        room = (kdb.Region(polygon) - (placed + squares).sized(units(SPACE))).sized(-half)
        for part in room.each():
            box = part.bbox()
            candidates = kdb.Region()
            for y in range(box.bottom, box.top + 1, step):
                for x in range(box.left, box.right + 1, step):
                    if part.inside(kdb.Point(x, y)):
                        candidates.insert(kdb.Box(x - half, y - half, x + half, y + half))
            # parts of one polygon can lie closer than the space
            squares += candidates.not_interacting((placed + squares).sized(units(SPACE) - 1))
    placed += squares
    counts.append((size, squares.count()))
    top.shapes(filler).insert(squares)

area = placed.area() * dbu * dbu
layout.write(target)
print("front-end fill of %s: %s, Activ filler %.0f um2 (%.2f %% of the die)" % (
    top.name, ", ".join("%d squares of %.1f um" % (count, size) for size, count in counts), area, 100 * area / die))
