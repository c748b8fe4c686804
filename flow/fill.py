# ----------------------------------------------------------------------------
# fill.py : metal and Activ fill in the top cell of a GDS
# ----------------------------------------------------------------------------

# Run as: $PYTHON_EXE flow/fill.py IN.gds OUT.gds, with THREADS set.

import multiprocessing
import os
import sys
import time

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
threads = int(os.environ.get("THREADS", "4"))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.bbox()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ============================================================================
# Fill patterns
# ============================================================================

# Each pass places boxes of width x height with at least space between them
# and at least keep-out from the layer's own shapes, in the parts of a tile
# that the earlier passes left. A pass repeats with a new origin on what is
# left until no box fits, so narrow gaps (between the rails of a row, or
# between straps) take boxes too. Metal(n) boxes stay 2 to 4 um wide, inside
# both readings of the kit's filler width rules. TopMetal1 first takes boxes
# sized to its gaps (see below), and the passes fill what those leave.
#
#   name         drawn     fill      passes (width, height)                                  space  keep-out
METAL_PASSES = [(4.0, 4.0), (4.0, 3.0), (3.0, 4.0), (4.0, 2.0), (2.0, 4.0), (3.0, 3.0), (3.0, 2.0), (2.0, 3.0), (2.0, 2.0)]
LAYERS = [
    ("Metal1",    (8, 0),   (8, 22),   METAL_PASSES,                                              0.6,   0.5),
    ("Metal2",    (10, 0),  (10, 22),  METAL_PASSES,                                              0.6,   0.5),
    ("Metal3",    (30, 0),  (30, 22),  METAL_PASSES,                                              0.6,   0.5),
    ("Metal4",    (50, 0),  (50, 22),  [(4.0, 4.0), (4.0, 2.0), (2.0, 4.0), (2.0, 2.0)],         0.6,   0.5),
    ("Metal5",    (67, 0),  (67, 22),  [(4.0, 4.0), (4.0, 2.0), (2.0, 4.0), (2.0, 2.0)],         0.6,   0.5),
    ("TopMetal1", (126, 0), (126, 22), [(10.0, 10.0), (10.0, 7.5), (7.5, 10.0), (10.0, 5.0),
                                        (5.0, 10.0), (7.5, 7.5), (7.5, 5.0), (5.0, 7.5), (5.0, 5.0)], 3.05,  3.05),
    ("Activ",     (1, 0),   (1, 22),   [(4.8, 4.8), (4.8, 2.0), (2.0, 4.8), (2.0, 2.0)],         1.2,   1.2),
]

TILE = um(200.0)
DIE_MARGIN = um(3.2)

# Activ fill keeps its keep-out from every cell's full extent (wells
# included), so it never lies over a cell.
CELL_LAYERS = {"Activ"}

# Metal1 to Metal4 fill stays off the SRAMs, whose own layers they are.
SRAM_PREFIX = "RM_IHPSG13_"
SRAM_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
SRAM_MARGIN = um(1.0)

# TopMetal1 straps leave gaps of various widths, so each rectangle of the
# free area is split into as few boxes as fit, each between TM1Fil.a (5 um)
# and TM1Fil.a1 (10 um) on a side. Fixed box sizes leave up to a box and a
# space unused at the side of each gap.
#
#   name         smallest  largest
SIZED_LAYERS = {
    "TopMetal1": (5.0,      10.0),
}
GRID = um(0.005)

# ============================================================================
# Keep-outs
# ============================================================================

# Every datatype of a layer but its fill counts as drawn (pins, labels).
drawn_indexes = {}
fill_indexes = {}
for name, drawn, fill, *_ in LAYERS:
    fill_indexes[name] = layout.layer(*fill)
    drawn_indexes[name] = [index for index in layout.layer_indexes()
                           if layout.get_info(index).layer == drawn[0]
                           and layout.get_info(index).datatype != fill[1]]

cells = db.Region()
srams = db.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell.name.startswith(SRAM_PREFIX):
        srams.insert(instance.bbox())
cells.merge()
srams = srams.sized(SRAM_MARGIN)

inner = db.Region(die).sized(-DIE_MARGIN)


def free_area(name, space, keep_out, window):
    """Tile area in which a fill footprint may lie."""
    shapes = db.Region()
    for index in drawn_indexes[name]:
        shapes.insert(db.RecursiveShapeIterator(layout, top, index, window, True))
    # A footprint carries half the space round its box, so the shapes grow
    # by the rest of the keep-out. Mode 5 keeps square corners.
    blocked = shapes.sized(um(keep_out - space / 2), um(keep_out - space / 2), 5)
    if name in CELL_LAYERS:
        blocked += (cells & db.Region(window)).sized(um(keep_out - space / 2), um(keep_out - space / 2), 5)
    if name in SRAM_LAYERS:
        blocked += srams & db.Region(window)
    return (inner & db.Region(window)) - blocked


def covered_area(drawn, boxes, tile):
    """Drawn and fill area of a tile, as the kit's density rules count it."""
    covered = db.Region()
    drawn_index = layout.find_layer(drawn[0], 0)
    if drawn_index is not None:
        covered.insert(db.RecursiveShapeIterator(layout, top, drawn_index, tile, True))
    covered += boxes
    slit_index = layout.find_layer(drawn[0], 24)
    if slit_index is not None:
        covered -= db.Region(db.RecursiveShapeIterator(layout, top, slit_index, tile, True))
    return (covered & db.Region(tile)).area()


def spread(low, high, space, smallest, largest):
    """Box edges along one side of a footprint rectangle."""
    length = high - low
    count = -(-length // (largest + space))
    while count and length // count - space < smallest + 2 * GRID:
        count -= 1
    edges = []
    for step in range(count):
        start = low + length * step // count + space // 2
        end = low + length * (step + 1) // count - (space - space // 2)
        edges.append((-(-start // GRID) * GRID, end // GRID * GRID))
    return edges


def sized_boxes(region, space, smallest, largest):
    """Boxes sized to the rectangles of a footprint region, and the rest."""
    smallest, largest, space = um(smallest), um(largest), um(space)
    reach = (smallest + space) // 2
    usable = region.sized(-reach, -reach, 5).sized(reach, reach, 5)
    boxes = []
    used = db.Region()
    for polygon in usable.each():
        best = None
        for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
            candidate = []
            taken = []
            for part in db.Region(polygon).decompose_trapezoids_to_region(mode).each():
                # An angled edge gives a trapezoid, whose bounding box would
                # reach past the free area, so it is left to the passes.
                if not part.is_box():
                    continue
                rectangle = part.bbox()
                columns = spread(rectangle.left, rectangle.right, space, smallest, largest)
                rows = spread(rectangle.bottom, rectangle.top, space, smallest, largest)
                if columns and rows:
                    candidate += [db.Box(left, bottom, right, top_edge)
                                  for left, right in columns for bottom, top_edge in rows]
                    taken.append(rectangle)
            area = sum(box.area() for box in candidate)
            if best is None or area > best[0]:
                best = (area, candidate, taken)
        boxes += best[1]
        used.insert(best[2])
    return boxes, region - used


def fill_tile(tile):
    halo = um(12.0)
    window = tile.enlarged(halo, halo)
    result = {}
    for name, drawn, fill, passes, space, keep_out in LAYERS:
        region = free_area(name, space, keep_out, window) & db.Region(tile)
        scratch = db.Layout()
        scratch.dbu = dbu
        target_layer = scratch.layer(*fill)
        tile_cell = scratch.create_cell("TILE")
        if name in SIZED_LAYERS:
            boxes, region = sized_boxes(region, space, *SIZED_LAYERS[name])
            for box in boxes:
                tile_cell.shapes(target_layer).insert(box)
        for width, height in passes:
            if region.is_empty():
                break
            box_cell = scratch.create_cell(f"FILL_{width}_{height}")
            half = um(space / 2)
            box_cell.shapes(target_layer).insert(db.Box(half, half, half + um(width), half + um(height)))
            footprint = db.Box(0, 0, um(width + space), um(height + space))
            remaining = db.Region()
            tile_cell.fill_region_multi(region, box_cell.cell_index(), footprint,
                                        db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                                        db.Vector(), remaining, db.Box())
            region = remaining
        filled = db.Region(tile_cell.begin_shapes_rec(target_layer))
        boxes = [(box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in filled.each())]
        result[name] = (boxes, covered_area(drawn, filled, tile))
    return result


# ============================================================================
# Fill in tiles
# ============================================================================

start = time.time()
tiles = []
for x in range(die.left, die.right, TILE):
    for y in range(die.bottom, die.top, TILE):
        tiles.append(db.Box(x, y, min(x + TILE, die.right), min(y + TILE, die.top)))

# Workers are forked after the read, so each shares the parent's layout.
with multiprocessing.get_context("fork").Pool(threads) as pool:
    results = pool.map(fill_tile, tiles, chunksize=1)

die_area = die.area() * dbu * dbu
print(f"fill: {len(tiles)} tiles of {TILE * dbu:.0f} um, {threads} workers, {time.time() - start:.0f} s")
print(f"fill: {'layer':<10} {'boxes':>9} {'area um2':>12} {'of die':>7} {'density':>8}")
for name, drawn, fill, *_ in LAYERS:
    shapes = top.shapes(fill_indexes[name])
    count = 0
    area = 0
    covered = 0
    for result in results:
        boxes, tile_covered = result[name]
        for left, bottom, right, top_edge in boxes:
            shapes.insert(db.Box(left, bottom, right, top_edge))
            count += 1
            area += (right - left) * (top_edge - bottom)
        covered += tile_covered
    area *= dbu * dbu
    covered *= dbu * dbu
    print(f"fill: {name:<10} {count:>9} {area:>12.0f} {100 * area / die_area:>6.2f}% {100 * covered / die_area:>7.2f}%")

layout.write(target)
print(f"fill: wrote {target}")
