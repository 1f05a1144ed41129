# Activ and GatPoly fill, and metal fill where the kit's leaves a tile thin
# Run as klayout -zz -r flow/fill.py -rd input= -rd output= [-rd threads=4]
import sys
import time

import pya

start = time.time()
threads = int(globals().get("threads", 4))

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def report(text):
    print(f"{time.time() - start:6.0f} s  {text}", flush=True)


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed first and the status given as a number
def fail(text):
    print(f"ERROR {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Fill area inside the seal ring
# Fill keeps the 4.9 um from the ring that Seal.b asks of Activ.
seal_cells = {cell.cell_index() for cell in layout.each_cell() if not cell.bbox(layer(39, 0)).empty()}
if not seal_cells:
    fail("no seal ring (EdgeSeal 39/0) in the layout")
edge_seal = pya.Region(top.begin_shapes_rec(layer(39, 0))).merged()
inside = edge_seal.holes().sized(-um(4.9))
chip = pya.Region(top.begin_shapes_rec(layer(39, 4))).merged()
if inside.is_empty() or chip.is_empty():
    fail("the seal ring has no inner edge or no EdgeSeal boundary (39/4)")

# Cell outlines
# Every instance with a device layer, a passivation opening or a bond pad
# keeps Activ and GatPoly fill out, filler cells included, so no fill lands
# in a row. Macros and pads, the cells taller than a few rows, also keep out
# the added metal fill.
device_layers = [layer(*pair) for pair in [
    (1, 0), (1, 20), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (9, 0), (14, 0), (26, 0),
    (28, 0), (31, 0), (32, 0), (41, 0), (44, 0), (46, 21)]]
has_devices = {}
outlines = pya.Region()
blocks = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() in seal_cells:
        continue
    if cell.cell_index() not in has_devices:
        has_devices[cell.cell_index()] = any(not cell.bbox(index).empty() for index in device_layers)
    if has_devices[cell.cell_index()]:
        outlines.insert(instance.bbox())
        if cell.bbox().height() > um(10.0):
            blocks.insert(instance.bbox())
for index in device_layers:
    outlines.insert(top.shapes(index))
outlines.merge()
blocks.merge()
report(f"outlines {outlines.count()} polygons, macros and pads {blocks.count()}")

# Activ and GatPoly pattern
# A 3.4 um Activ square at a 5 um pitch, as in the kit's fill, crossed by two
# GatPoly bars that overhang it by 0.35 um (GFil.j 0.18). One bar a square
# would leave GatPoly just over its 15% (GFil.g). Bars stand 1.2 um apart
# across a square and 0.9 or 1.0 um apart between squares (GFil.c 0.8).
pattern = layout.create_cell("ActivGatPoly_FILL_CELL")
pattern.shapes(layer(1, 22)).insert(pya.Box(um(0.35), um(0.3), um(3.75), um(3.7)))
pattern.shapes(layer(5, 22)).insert(pya.Box(0, 0, um(4.1), um(1.4)))
pattern.shapes(layer(5, 22)).insert(pya.Box(0, um(2.6), um(4.1), um(4.0)))

# Patterns sit on one 5 um lattice from the origin, which keeps them on the
# 5 nm grid and apart from each other in every free area. The footprint's
# 0.4 um margin around the bars adds to the space from cells below.
footprint = pattern.bbox().enlarged(um(0.4), um(0.4))

# Activ and GatPoly fill
# The sized outlines and the footprint's margin keep GatPoly fill 1.5 um and
# Activ fill 1.8 um from every cell, above AFil.c, AFil.d, AFil.i and GFil.d.
feol_area = inside - outlines.sized(um(1.1))
holder = layout.create_cell("ActivGatPoly_FILL")
holder.fill_region(feol_area, pattern.cell_index(), footprint, pya.Vector(um(5.0), 0), pya.Vector(0, um(5.0)), pya.Point(0, 0))
placed = sum(instance.size() for instance in holder.each_inst())
if placed == 0:
    fail("no Activ and GatPoly fill was placed")

# Sign-off accepts extra shapes in the top cell, not extra cells, so the
# patterns go into it flat
for number, datatype in ((1, 22), (5, 22)):
    top.shapes(layer(number, datatype)).insert(pya.Region(holder.begin_shapes_rec(layer(number, datatype))))
layout.delete_cell_rec(holder.cell_index())
report(f"{placed} Activ and GatPoly patterns in {feol_area.area() * dbu * dbu / 1e6:.3f} mm2 of free area")

# Metal fill
# The kit's metal fill places fixed squares only. Each 400 um tile that is
# still under 35% on a metal (Mn.j, MFil.h) gets pieces of its free
# area that a 1 um square fits into (MFil.a1), in 5 um cells split by 0.42 um
# cuts, so no piece reaches 5 um (MFil.a2). A tile takes every fourth cell,
# every second or all of them, the fewest that reach 35%, to stay clear of
# the 60% limit (Mn.k). Pieces keep 0.42 um from metal and from other fill
# (MFil.c, MFil.b) and 1.0 um from TRANS (MFil.d). The tiles start at the
# origin, on a cut, so the clip at each tile's edge cuts no piece.
die = top.bbox()
cell_count = (max(die.width(), die.height()) + um(5.0)) // um(5.0) + 1
cuts = pya.Region()
quarter = pya.Region()
half = pya.Region()
for i in range(cell_count):
    cuts.insert(pya.Box(die.left, i * um(5.0) - um(0.42), die.right, i * um(5.0)))
    cuts.insert(pya.Box(i * um(5.0) - um(0.42), die.bottom, i * um(5.0), die.top))
    for j in range(cell_count):
        cell_box = pya.Box(i * um(5.0), j * um(5.0), (i + 1) * um(5.0), (j + 1) * um(5.0))
        if (i + j) % 2 == 0:
            half.insert(cell_box)
        if i % 2 == 0 and j % 2 == 0:
            quarter.insert(cell_box)
metal_area = inside - blocks.sized(um(0.42))

# Opening the free area can leave two pieces closer than 0.42 um where a
# narrow neck between them was dropped, so both are removed
script = "; ".join([
    f"var free = (base & _tile.sized({um(1.0)})) - (drawn + pin + filler + nofill + slit).sized({um(0.42)})"
    f" - trans.sized({um(1.0)}) - nometal - cuts",
    f"var full = free.sized(-{um(0.5)}).sized({um(0.5)})",
    f"full = full.not_interacting(full.space_check({um(0.42)}).polygons(1) + full.width_check({um(1.0)}).polygons(1))",
    "var need = 0.35 * (chip & _tile).area - ((drawn + filler - slit) & _tile).area",
    "var fourth = full & quarter",
    "var second = full & half",
    "_output(out, need <= 0 ? Region.new() : (fourth.area >= need ? fourth : (second.area >= need ? second : full)))"])

for number in (8, 10, 30, 50, 67):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.tile_border(1.0, 1.0)
    processor.tile_origin(0.0, 0.0)
    processor.input("base", metal_area)
    processor.input("chip", chip)
    processor.input("cuts", cuts)
    processor.input("quarter", quarter)
    processor.input("half", half)
    processor.input("drawn", layout, top.cell_index(), pya.LayerInfo(number, 0))
    processor.input("pin", layout, top.cell_index(), pya.LayerInfo(number, 2))
    processor.input("filler", layout, top.cell_index(), pya.LayerInfo(number, 22))
    processor.input("nofill", layout, top.cell_index(), pya.LayerInfo(number, 23))
    processor.input("slit", layout, top.cell_index(), pya.LayerInfo(number, 24))
    processor.input("trans", layout, top.cell_index(), pya.LayerInfo(26, 0))
    processor.input("nometal", layout, top.cell_index(), pya.LayerInfo(160, 0))
    pieces = pya.Region()
    processor.output("out", pieces)
    processor.queue(script)
    processor.execute(f"Metal fill on layer {number}")
    top.shapes(layer(number, 22)).insert(pieces)
    report(f"layer {number}/22: {pieces.count()} pieces, {pieces.area() * dbu * dbu / 1e6:.3f} mm2")

layout.write(output)
report(f"wrote {output}")
