#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill.py    Activ, GatPoly and metal fill inside the seal ring
# ------------------------------------------------------------------

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------
# Fill patterns
# ------------------------------------------------------------------
# Each layer is filled with its largest squares first and smaller ones
# in what is left. Sizes in um: the clearance to the layer's own shapes
# and to the outline of any cell that draws it, the kit's minimum space
# between fill shapes, then each square with its pitch.
# Metal2 carries most of the vertical routing in the core. It keeps only
# the kit's 0.42 um and starts with 2 um squares, because with 0.6 um
# and 3 um squares the routed die had 32 % Metal2, under its 35 %
# minimum. The other metals keep 0.6 um. Extraction does not see the
# fill, and at these distances its coupling is small next to that of
# the neighboring wires.

METALS = [
    # name       drawn      fill        clearance  space  squares
    ("Metal1",    (8, 0),   (8, 22),    0.6,       0.42,  [(3.0, 4.2), (1.0, 1.42), (1.0, 1.42)]),
    ("Metal2",    (10, 0),  (10, 22),   0.42,      0.42,  [(2.0, 2.42), (1.0, 1.42), (1.0, 1.42)]),
    ("Metal3",    (30, 0),  (30, 22),   0.6,       0.42,  [(3.0, 4.6), (1.0, 1.42), (1.0, 1.42)]),
    ("Metal4",    (50, 0),  (50, 22),   0.6,       0.42,  [(3.0, 4.6), (1.0, 1.42), (1.0, 1.42)]),
    ("Metal5",    (67, 0),  (67, 22),   0.6,       0.42,  [(3.0, 4.6), (1.0, 1.42), (1.0, 1.42)]),
    ("TopMetal1", (126, 0), (126, 22),  3.5,       3.0,   [(8.0, 12.0), (5.4, 8.6)]),
    ("TopMetal2", (134, 0), (134, 22),  3.5,       3.0,   [(8.0, 12.0), (5.4, 8.6)]),
]

# Activ and GatPoly share one unit of 5 um: an Activ bar with a GatPoly
# bar above it, 0.45 um apart, so the two fills never overlap and form
# no dummy gate. The pads add no GatPoly, so the unit is 38 % GatPoly
# and 32 % Activ, which lifts the die above GatPoly's 15 % minimum and
# keeps Activ above its 35 %.
UNIT          = 5.0
ACTIV_BOX     = db.DBox(0.0, 0.0, 4.5, 1.8)
GATPOLY_BOX   = db.DBox(0.0, 2.25, 4.15, 4.55)
ACTIV_FILL    = (1, 22)
GATPOLY_FILL  = (5, 22)
ACTIV_SPACE   = 0.42
GATPOLY_SPACE = 0.8
FRONT_KEEPOUT = 1.5

SEAL          = (39, 0)
SEAL_MARGIN   = 5.0
NO_FILL       = 23
NO_METAL_FILL = (160, 0)

# Activ, GatPoly, Cont, NWell, pSD, nSD:block, SalBlock, PWell:block, TRANS
FRONT_LAYERS  = [(1, 0), (5, 0), (6, 0), (31, 0), (14, 0), (7, 21), (28, 0), (46, 21), (26, 0)]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

started = time.time()
layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    sys.exit(f"fill.py: {args.gds} holds no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def layer(pair):
    return layout.layer(*pair)


# Library cells are the placed cells with a layout of their own.
# Vias and anything else drawn by the router count as wires. Every
# keep-out is taken before the first fill shape is placed.
library = [index for index in top.each_child_cell() if not layout.cell(index).name.startswith("VIA_")]
placements = {index: db.Region() for index in library}
for instance in top.each_inst():
    if instance.cell_index in placements:
        placements[instance.cell_index].insert(instance.bbox())


def wires(pair):
    shapes = top.begin_shapes_rec(layer(pair))
    shapes.unselect_cells(library)
    return db.Region(shapes)


def outlines(pair=None):
    region = db.Region()
    for index, boxes in placements.items():
        if pair is None or not layout.cell(index).bbox(layer(pair)).empty():
            region += boxes
    return region.merged()


def everywhere(pair):
    return db.Region(top.begin_shapes_rec(layer(pair)))


seal = db.Region(top.shapes(layer(SEAL))).merged()
if seal.is_empty():
    sys.exit("fill.py: no seal ring in the top cell, and fill is placed only inside it")
inside = seal.holes().sized(-um(SEAL_MARGIN))
print(f"fill.py: filling inside {inside.bbox().to_dtype(dbu)}")

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
# Every library cell's outline is kept clear of Activ and GatPoly,
# since its wells and implants lie at or just beyond the outline.

free = {}
for name, drawn, _, clearance, *_ in METALS:
    blocked = wires(drawn).sized(um(clearance))
    blocked += outlines(drawn).sized(um(clearance))
    blocked += everywhere((drawn[0], NO_FILL)) + everywhere(NO_METAL_FILL)
    free[name] = (inside - blocked).merged()

blocked = outlines().sized(um(FRONT_KEEPOUT))
for pair in FRONT_LAYERS:
    blocked += wires(pair).sized(um(FRONT_KEEPOUT))
blocked += everywhere((1, NO_FILL)) + everywhere((5, NO_FILL))
free["front"] = (inside - blocked).merged()
print(f"fill.py: keep-outs taken  ({time.time() - started:.0f} s)")

# ------------------------------------------------------------------
# Fill procedure
# ------------------------------------------------------------------
# fill_region picks a grid origin of its own for each part of the
# region, and the shapes of two neighboring parts can then lie closer
# than the kit's fill space. Each pass is therefore placed in a scratch
# cell, every shape too close to another of its pass or to an earlier
# pass is dropped with its whole pattern, and only the rest goes into
# the top cell. The next pass fills what is left, at that space from
# the kept shapes, so the places of dropped shapes can still be used.

scratch = db.Layout()
scratch.dbu = dbu
placed = {}


def fill(region, name, shapes, pitch, spacing):
    cell = layout.create_cell(name)
    probe = scratch.create_cell(name)
    holder = scratch.create_cell(f"{name}_holder")
    for pair, box in shapes:
        cell.shapes(layer(pair)).insert(box)
        probe.shapes(scratch.layer(*pair)).insert(box)
    footprint = probe.bbox()
    step = um(pitch)

    # Slivers narrower than the pattern are taken out first, since
    # fill_region is slow on them and can place nothing there.
    half_width, half_height = footprint.width() // 2, footprint.height() // 2
    fits = region.sized(-half_width, -half_height, 2).sized(half_width, half_height, 2)
    holder.fill_region(fits, probe.cell_index(), footprint, db.Vector(step, 0), db.Vector(0, step), None)

    # Shapes too close to each other or to earlier passes
    new = {}
    dropped = set()
    for pair, box in shapes:
        new[pair] = db.Region(holder.begin_shapes_rec(scratch.layer(*pair)))
        new[pair].merged_semantics = False
        space = um(spacing[pair])
        earlier = placed.setdefault(pair, db.Region())
        near = new[pair].space_check(space).first_edges() + new[pair].separation_check(earlier, space).first_edges()
        offset = box.to_itype(dbu).p1
        for shape in new[pair].overlapping(near.extended_in(1)).each():
            corner = shape.bbox().p1 - offset
            dropped.add((corner.x, corner.y))

    gone = db.Region()
    for x, y in dropped:
        gone.insert(footprint.moved(x, y))
    kept = db.Region()
    for pair, _ in shapes:
        good = new[pair].not_overlapping(gone)
        placed[pair] += good
        kept += good.sized(um(spacing[pair]))

    # Whole arrays where nothing was dropped
    for instance in holder.each_inst():
        array = instance.cell_inst
        corners = [(trans.disp.x, trans.disp.y) for trans in array.each_trans()]
        if dropped.isdisjoint(corners):
            top.insert(db.CellInstArray(cell.cell_index(), array.trans, array.a, array.b, array.na, array.nb))
            continue
        for x, y in corners:
            if (x, y) not in dropped:
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y)))
    return region - kept, len(dropped)


def report(name, pair, dropped):
    area = db.Region(top.begin_shapes_rec(layer(pair))).area() * dbu * dbu
    print(f"fill.py: {name:10s} {area / 1e6:8.4f} mm2 of fill, {dropped} shapes dropped  ({time.time() - started:.0f} s)")


# ------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------

for name, drawn, filler, clearance, space, squares in METALS:
    region = free[name]
    dropped = 0
    for number, (size, pitch) in enumerate(squares):
        square = db.DBox(0, 0, size, size)
        region, count = fill(region, f"fill_{name}_{number}", [(filler, square)], pitch, {filler: space})
        dropped += count
    report(name, filler, dropped)

# ------------------------------------------------------------------
# Activ and GatPoly fill
# ------------------------------------------------------------------

unit = [(ACTIV_FILL, ACTIV_BOX), (GATPOLY_FILL, GATPOLY_BOX)]
_, dropped = fill(free["front"], "fill_Activ_GatPoly", unit, UNIT, {ACTIV_FILL: ACTIV_SPACE, GATPOLY_FILL: GATPOLY_SPACE})
report("Activ", ACTIV_FILL, dropped)
report("GatPoly", GATPOLY_FILL, dropped)

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

# Without timestamps an unchanged layout streams to the same bytes,
# so the next stage's content-hashed inputs stay the same.
save = db.SaveLayoutOptions()
save.format                = "GDS2"
save.write_context_info    = False
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"fill.py: wrote {args.out} in {time.time() - started:.0f} s")
