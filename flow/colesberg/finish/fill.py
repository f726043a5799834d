import time

import pya

start = time.time()


def log(message):
    print(f"fill: {time.time() - start:6.1f} s  {message}", flush=True)


layout = pya.Layout(True)
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def own_shapes(number, datatype):
    return pya.Region(top.shapes(layer(number, datatype)))


# KIT METAL FILL
# The kit's filler leaves its squares as instances of its *_FILL_CELL cells.
# They are moved into a scratch cell and flattened into the top cell, so that
# the top cell holds every added shape and no new cell remains.
kit_cells = {c.cell_index() for c in layout.each_cell() if c.name.endswith("_FILL_CELL")}
scratch = layout.create_cell("fill_scratch")
kit_instances = [i for i in top.each_inst() if i.cell_index in kit_cells]
for instance in kit_instances:
    scratch.insert(instance.cell_inst)
    top.erase(instance)
layout.flatten_into(scratch.cell_index(), top.cell_index(), pya.Trans(), -1)
layout.delete_cell_rec(scratch.cell_index())
log(f"{len(kit_instances)} kit fill instances flattened")

# FILL AREA
# Activ and GatPoly fill stays out of every cell's outline, so that no device
# layer is drawn over a cell. The outline grows by the largest spacing that
# the fill rules ask of a cell's shapes (AFil.c, GFil.d, GFil.e: 1.1 um).
frame = own_shapes(39, 0).holes()
if frame.is_empty():
    raise RuntimeError("no seal ring (EdgeSeal 39/0) in the top cell")

outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()
keep_out = outlines.sized(um(1.1))

# Rules of the kit's own Activ and GatPoly filler, on the top cell's shapes
# (the seal ring): AFil.c, c1, d, e, i and GFil.d, e, f.
spaced = (own_shapes(1, 0) + own_shapes(5, 0) + own_shapes(6, 0) + own_shapes(14, 0)
          + own_shapes(7, 21) + own_shapes(28, 0) + own_shapes(26, 0)).sized(um(1.1))
nwell = own_shapes(31, 0)
wells = nwell.sized(um(1.1)) - nwell.sized(-um(1.1))
pwell_block = own_shapes(46, 21)
blocks = pwell_block.sized(um(1.5)) - pwell_block.sized(-um(1.5))
no_fill = own_shapes(1, 23) + own_shapes(5, 23)

area = frame - keep_out - spaced - wells - blocks - no_fill
log(f"{outlines.count()} cell outlines, {area.area() * dbu * dbu / 1e6:.3f} mm2 free for Activ fill")

# ACTIV AND GATPOLY TILE
# The kit's pattern with a larger square: a GatPoly bar of 5.0 x 1.4 um across
# a 3.8 um Activ square (the kit's is 3.4 um), on a 5.0 um grid whose columns
# step up by 2.5 um. The die's Activ density is the tightest limit, and the
# larger square raises the fill's own from 46% to 58%. End caps are 0.6 um
# (GFil.j) and squares stand 1.2 um apart (AFil.b).
tile = layout.create_cell("fill_tile")
tile.shapes(layer(1, 22)).insert(pya.Box(um(0.6), 0, um(4.4), um(3.8)))
tile.shapes(layer(5, 22)).insert(pya.Box(0, um(1.2), um(5.0), um(2.6)))
footprint = pya.Box(0, 0, um(5.0), um(3.8))
row_step = pya.Vector(um(5.0), um(2.5))
column_step = pya.Vector(0, um(5.0))


# Every fill lattice starts at the die corner, so that tiles in neighbouring
# polygons keep the pattern's own spacing.
die_corner = own_shapes(189, 4).bbox().p1


def place_tiles(region, tile, footprint, row_step, column_step):
    scratch = layout.create_cell("fill_scratch")
    tile_index = tile.cell_index()
    scratch.fill_region(region, tile_index, footprint, row_step, column_step, die_corner)
    layout.flatten_into(scratch.cell_index(), top.cell_index(), pya.Trans(), -1)
    layout.delete_cell_rec(scratch.cell_index())
    if layout.is_valid_cell_index(tile_index):
        layout.delete_cell(tile_index)


place_tiles(area, tile, footprint, row_step, column_step)
activ_fill = own_shapes(1, 22).area() * dbu * dbu / 1e6
log(f"Activ and GatPoly fill placed, {activ_fill:.3f} mm2 of Activ")

# METAL1 BETWEEN THE RAILS
# The kit's Metal1 fill places small squares only in the remainder of the
# polygons that already hold a large square, so the 2.5 um bands between the
# 0.44 um followpins in the rows stay empty. Bars of 1.0 x 4.0 um on a
# 1.6 um pitch leave one bar in each band.
deep = pya.DeepShapeStore()
deep.threads = 4
metal1 = pya.Region(top.begin_shapes_rec(layer(8, 0)), deep) + own_shapes(8, 22)
trans = pya.Region(top.begin_shapes_rec(layer(26, 0)), deep)
blocked = (pya.Region(top.begin_shapes_rec(layer(8, 23)), deep)
           + pya.Region(top.begin_shapes_rec(layer(8, 24)), deep)
           + pya.Region(top.begin_shapes_rec(layer(160, 0)), deep))
bands = frame - metal1.sized(um(0.42)) - trans.sized(um(1.0)) - blocked
bands.flatten()
bar = layout.create_cell("fill_bar")
bar.shapes(layer(8, 22)).insert(pya.Box(0, 0, um(4.0), um(1.0)))
place_tiles(bands, bar, pya.Box(0, 0, um(4.0), um(1.0)), pya.Vector(um(4.6), 0), pya.Vector(0, um(1.6)))
metal1_fill = own_shapes(8, 22).area() * dbu * dbu / 1e6
log(f"Metal1 bars placed, {metal1_fill:.3f} mm2 of Metal1 fill in all")

# METAL2 TO METAL4 BETWEEN ROUTES
# The kit's squares (3.5 and 1.0 um on Metal2, 4.0 and 1.0 um on Metal3 and
# Metal4) stand on fixed lattices, so gaps in the routing wider than a
# square but off its lattice stay empty, and 800 um windows over the CM pairs
# and the logic beside them fell short of the 25% minimum (MxFil.h) in the
# third routed run. Squares of 1.0 um on a 1.6 um lattice go into what is
# left, 0.42 um from the layer's own shapes (MxFil.c), 0.6 um from other fill
# and 1.0 um from TRANS (MxFil.d), as the kit's filler keeps them.
square = pya.Box(0, 0, um(1.0), um(1.0))
for name, number in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50)):
    drawn = pya.Region(top.begin_shapes_rec(layer(number, 0)), deep)
    pins = pya.Region(top.begin_shapes_rec(layer(number, 2)), deep)
    filler = own_shapes(number, 22)
    held = (pya.Region(top.begin_shapes_rec(layer(number, 23)), deep)
            + pya.Region(top.begin_shapes_rec(layer(number, 24)), deep)
            + pya.Region(top.begin_shapes_rec(layer(160, 0)), deep))
    before = filler.area() * dbu * dbu / 1e6
    gaps = (frame - (drawn + pins).sized(um(0.42)) - filler.sized(um(0.6))
            - trans.sized(um(1.0)) - held)
    gaps.flatten()
    cell = layout.create_cell(f"fill_{name}")
    cell.shapes(layer(number, 22)).insert(square)
    place_tiles(gaps, cell, square, pya.Vector(um(1.6), 0), pya.Vector(0, um(1.6)))
    after = own_shapes(number, 22).area() * dbu * dbu / 1e6
    log(f"{name} squares placed, fill {before:.3f} to {after:.3f} mm2")

# OUTPUT
extra_tops = [c.name for c in layout.top_cells() if c.cell_index() != top.cell_index()]
if extra_tops:
    raise RuntimeError(f"cells left outside the top cell: {extra_tops}")
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
log(f"{output_file} written")
