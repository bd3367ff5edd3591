import argparse
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--seal-offset", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--fill-from", help="GDS whose fill is kept on every layer not in --fill-layers")
parser.add_argument("--fill-layers", default="", help="GDS layer numbers filled again, comma separated")
args = parser.parse_args()
refill = {int(number) for number in args.fill_layers.split(",") if number}

# layout from the DEF, cells from their GDS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.map_file = args.map
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if empty:
    raise SystemExit(f"gds: cells without layout: {' '.join(sorted(empty)[:10])}")

# the seal ring goes into the top cell as plain shapes
seal = db.Layout()
seal.read(args.seal)
seal_top = seal.top_cell()
seal_top.flatten(True)
top.copy_shapes(seal_top)

die = top.bbox()
unit = layout.dbu


def dbu(microns):
    return round(microns / unit)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def drawn(number, cells, datatypes=(0, 2)):
    """Shapes of a layer in the given cells, by index, and nowhere else."""
    region = db.Region()
    for datatype in datatypes:
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_all_cells()
        shapes.select_cells(list(cells))
        region.insert(shapes)
    return region.merged()


def grid(area, keep_out, width, height, pitch_x, pitch_y, shift_y=0.0):
    """Boxes on a fixed grid inside the area that touch nothing kept out."""
    tiles = db.Region()
    box = area.bbox()
    step_x = dbu(pitch_x)
    step_y = dbu(pitch_y)
    size_x = dbu(width)
    size_y = dbu(height)
    x0 = box.left - box.left % step_x
    y0 = box.bottom - box.bottom % step_y + dbu(shift_y)
    for y in range(y0, box.top, step_y):
        for x in range(x0, box.right, step_x):
            tiles.insert(db.Box(x, y, x + size_x, y + size_y))
    return tiles.inside(area).not_interacting(keep_out)


def opened(region, width):
    """The region without the parts narrower than the width."""
    half = dbu(width / 2.0)
    return region.sized(-half).sized(half).merged()


def apart(first, second, gap):
    """Whether two boxes are at least the gap apart, corner to corner too."""
    dx = max(0, second.left - first.right, first.left - second.right)
    dy = max(0, second.bottom - first.top, first.bottom - second.top)
    return dx * dx + dy * dy >= gap * gap


def room(area, metal, clearance, size, width, gap):
    """Rectangles of fill in the area's room at the clearance from the metal,
    at most size by size, at least width wide and at least gap apart."""
    space = opened(area - metal.sized(dbu(clearance)), width)
    cuts = db.Region()
    box = space.bbox()
    pitch = dbu(size + gap)
    for y in range(box.bottom - box.bottom % pitch, box.top, pitch):
        for x in range(box.left - box.left % pitch, box.right, pitch):
            cuts.insert(db.Box(x, y, x + dbu(size), y + dbu(size)))
    parts = opened(space & cuts, width)

    # Other shapes give the largest of their horizontal and vertical slabs
    # first, then each next one that keeps the gap to those already taken.
    pieces = parts.rectangles().dup()
    for polygon in parts.non_rectangles().each():
        slabs = [piece.bbox() for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)
                 for piece in polygon.decompose_trapezoids(mode) if piece.is_box()]
        slabs = [slab for slab in slabs if min(slab.width(), slab.height()) >= dbu(width)]
        slabs.sort(key=lambda slab: slab.area(), reverse=True)
        taken = []
        for slab in slabs:
            if all(apart(slab, other, dbu(gap)) for other in taken):
                taken.append(slab)
                pieces.insert(slab)

    # Sizing the pad ring's slanted metal leaves corners off the 5 nm grid, so
    # each piece is drawn in to the grid.
    step = dbu(0.005)
    snapped = db.Region()
    for piece in pieces.each():
        box = piece.bbox()
        left = -(-box.left // step) * step
        bottom = -(-box.bottom // step) * step
        right = box.right // step * step
        top = box.top // step * step
        if min(right - left, top - bottom) >= dbu(width):
            snapped.insert(db.Box(left, bottom, right, top))

    # pieces of two shapes may still face across a corner
    close = snapped.space_check(dbu(gap)).polygons()
    return snapped - snapped.interacting(close)


# Fill stays inside the seal ring. Metal fill keeps off the macros and keeps its
# distance from the pad ring's own metal, device fill keeps off both. Metal fill
# starts at the bond pads' row; device fill reaches out to 6 um from the seal
# ring's inner edge (its rule asks 4.9 um between Activ and the ring), so that
# the strips beside the bond pads carry Activ and GatPoly too.
inside = db.Region(die.enlarged(-dbu(args.seal_offset)))
seal_shapes = db.Region(seal_top.begin_shapes_rec(seal.layer(39, 0))).merged()
seal_inner = seal_shapes.holes()
if seal_inner.count() != 1:
    raise SystemExit(f"gds: the seal ring has {seal_inner.count()} inner edges, not 1")
device_inside = seal_inner.sized(-dbu(6.0))
macros = db.Region()
ring = db.Region()
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        ring.insert(instance.bbox())
    elif not name.startswith("VIA"):
        outlines.insert(instance.bbox())
routing_cells = {top.cell_index()}
ring_cells = set()
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        routing_cells.add(cell.cell_index())
    elif cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        ring_cells.add(cell.cell_index())
        ring_cells.update(cell.called_cells())
# after a metal-only change the base's fill stays on the layers that did not change
base_top = None
if args.fill_from:
    base = db.Layout()
    base.read(args.fill_from)
    base_top = base.cell(args.top)
    if base_top is None or base.dbu != layout.dbu:
        raise SystemExit(f"gds: {args.fill_from} has no cell {args.top} on this database unit")


def kept_fill(number):
    if base_top is None or number in refill:
        return False
    shapes = base_top.shapes(base.layer(number, 22))
    top.shapes(layer(number, 22)).insert(shapes)
    print(f"gds: layer {number}: {shapes.size()} fill shapes kept from {args.fill_from}", flush=True)
    return True


margin = dbu(2.0)
metal_free = inside - macros.merged().sized(margin)
free = device_inside - macros.merged().sized(margin) - ring.merged().sized(margin)
outlines.merge()

# metal fill: layer, tile width and height, pitch, distance from other metal
metals = [
    (8, 2.0, 5.0, 3.2, 6.2, 1.2),
    (10, 5.0, 2.8, 6.2, 4.0, 1.2),
    (30, 2.0, 5.0, 3.2, 6.2, 1.2),
    (50, 5.0, 2.0, 6.2, 3.2, 1.2),
    (67, 2.0, 5.0, 3.2, 6.2, 1.2),
    (126, 8.0, 8.0, 11.0, 11.0, 3.0),
    (134, 8.0, 8.0, 11.0, 11.0, 3.0),
]
# Metal1 stays out of the rows, whose cells use it. Small squares then go into
# the gaps that the first tiles leave.
for number, width, height, pitch_x, pitch_y, space in metals:
    if kept_fill(number):
        continue
    metal = drawn(number, routing_cells | ring_cells)
    keep_out = metal.sized(dbu(space))
    if number == 8:
        keep_out += outlines.sized(dbu(space))
    tiles = grid(metal_free, keep_out, width, height, pitch_x, pitch_y)
    small = min(width, height)
    gaps = grid(metal_free, keep_out + tiles.sized(dbu(space)), small, small, small + space, small + space)
    top.shapes(layer(number, 22)).insert(tiles)
    top.shapes(layer(number, 22)).insert(gaps)
    # Between the core's wires the fixed grid leaves 800 um windows on Metal2 to
    # Metal5 under the 25% coverage rule. The room that is left at 0.6 um from
    # any metal is cut into rectangles of 1 to 4.4 um, 0.6 um apart. Rectangles
    # alone keep the fill rules' width and space, which room of any shape,
    # merged, can break across its corners.
    pieces = db.Region()
    if number in (10, 30, 50, 67):
        pieces = room(metal_free, metal + tiles + gaps, 0.6, 4.4, 1.0, 0.6)
        top.shapes(layer(number, 22)).insert(pieces)
    print(f"gds: layer {number}: {tiles.count()} + {gaps.count()} + {pieces.count()} fill shapes",
          flush=True)

# Activ and GatPoly fill go only where no cell stands, in alternate rows: Activ
# tiles of 4.4 x 3.4 um, then 1.1 um on (the rules' distance between the two),
# GatPoly bars of 5.0 x 3.4 um, then 1.1 um to the next row of Activ. Over these
# strips that is 30% Activ and 33% GatPoly; the row cells' own GatPoly alone
# leaves the die under the 15% global GatPoly density.
if base_top is not None and not refill & {1, 5}:
    kept_fill(1)
    kept_fill(5)
else:
    keep_out = outlines.sized(dbu(1.1))
    activ = grid(free, keep_out, 4.4, 3.4, 5.6, 9.0)
    top.shapes(layer(1, 22)).insert(activ)
    poly = grid(free, keep_out, 5.0, 3.4, 5.8, 9.0, 4.5)
    top.shapes(layer(5, 22)).insert(poly)
    print(f"gds: Activ {activ.count()} and GatPoly {poly.count()} fill shapes")

# cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

write_options = db.SaveLayoutOptions()
write_options.write_context_info = False
write_options.gds2_write_timestamps = False
layout.write(args.out, write_options)
