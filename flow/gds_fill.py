import time

import pya

settings = globals()
for name in ("input", "output"):
    if name not in settings:
        raise RuntimeError(f"gds_fill: -rd {name}=... is missing")

start = time.time()
layout = pya.Layout()
layout.read(settings["input"])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Cells with a fill of their own or no room for one: the SRAMs, the pad ring and the seal ring. Their
# outlines are kept out of the fill, and their insides are not read.
BLOCKS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_", "sealring")
blocks = [cell.cell_index() for cell in layout.each_cell()
          if cell.name.startswith(BLOCKS) and cell.cell_index() != top.cell_index()]


def shapes(layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(blocks)
    region = pya.Region(iterator)
    region.merged_semantics = True
    return region


# The SRAMs use no layer above Metal4, so Metal5 and the top metals are filled over them.
macro_area = pya.Region()
pad_area = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        macro_area.insert(instance.bbox())
    elif instance.cell_index in blocks and not instance.cell.name.startswith("sealring"):
        pad_area.insert(instance.bbox())
macro_area.merge()
pad_area.merge()

# the inside of the seal ring, less a margin
seal = shapes(39, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        index = layout.find_layer(39, 0)
        seal += pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.trans)
seal.merge()
if seal.is_empty():
    raise RuntimeError("gds_fill: no seal ring (EdgeSeal 39/0) in the layout")
inside = pya.Region(top.bbox()) - seal
inside = pya.Region([polygon for polygon in inside.each() if not polygon.bbox().contains(top.bbox().p1)])
inside.size(um(-5.0))
if inside.is_empty():
    raise RuntimeError("gds_fill: the seal ring encloses nothing")


def edge_band(region, distance):
    return region.sized(um(distance)) - region.sized(um(-distance))


def fill(name, tile, shapes_of_tile, keep_out, blocked):
    """Fills the free area with tiles of tile um a side (or a width and height), each holding
    shapes_of_tile: (layer, box in um)."""
    free = inside - blocked - keep_out
    free.merge()
    cell = layout.create_cell(f"fill_{name}")
    area = 0.0
    for layer, (x0, y0, x1, y1) in shapes_of_tile:
        cell.shapes(layout.layer(layer, 22)).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
        area += (x1 - x0) * (y1 - y0)
    width, height = tile if isinstance(tile, tuple) else (tile, tile)
    top.fill_region(free, cell.cell_index(), pya.Box(0, 0, um(width), um(height)), None)
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    print(f"gds_fill: {name} {placed} tiles of {tile} um, {placed * area / 1e6:.3f} mm2, "
          f"{time.time() - start:.0f} s", flush=True)


def square(layer, tile, size):
    margin = (tile - size) / 2.0
    return [(layer, (margin, margin, margin + size, margin + size))]


# Activ and GatPoly, by the kit's filler rules (AFil, GFil)
# Each 7 um tile holds a 4 um Activ square and an L of GatPoly 1.1 um clear of it, which gives about
# a third of Activ and a fifth of GatPoly where it fits.
activ = shapes(1, 0)
poly = shapes(5, 0)
contact = shapes(6, 0)
nwell = shapes(31, 0)
trans = shapes(26, 0)
psd = shapes(14, 0)
nsd_block = shapes(7, 21)
salblock = shapes(28, 0)
pwell_block = shapes(46, 21)
front_keep_out = ((activ + poly + contact + psd + nsd_block + salblock).sized(um(1.1))
                  + edge_band(nwell, 1.1) + trans.sized(um(1.1)) + pwell_block.sized(um(1.5)))
front_tile = [(1, (0.5, 0.5, 4.5, 4.5)), (5, (5.6, 0.5, 6.4, 6.4)), (5, (0.5, 5.6, 5.6, 6.4))]
front_blocked = (macro_area + pad_area).sized(um(2.0))

# A dense fill (-rd dense=1, release 2.0) first places tiles of a 4 um Activ square beside a 3.4 x 4 um
# GatPoly block, 1.1 um apart and 0.8 um from the next row, about a third of Activ and 30% of GatPoly.
# The pad ring, which holds much Activ and no GatPoly, is a larger share of the smaller die, and the L
# tile alone left GatPoly at 14.3% of it against the kit's 15%. The L tile then fills what is left.
dense = settings.get("dense", "0") == "1"
if dense:
    dense_tile = [(1, (0.5, 0.4, 4.5, 4.4)), (5, (5.6, 0.4, 9.0, 4.4))]
    fill("front_dense", (9.6, 4.8), dense_tile, front_keep_out, front_blocked)
    activ = shapes(1, 0) + shapes(1, 22)
    poly = shapes(5, 0) + shapes(5, 22)
    front_keep_out = ((activ + poly + contact + psd + nsd_block + salblock).sized(um(1.1))
                      + edge_band(nwell, 1.1) + trans.sized(um(1.1)) + pwell_block.sized(um(1.5)))
fill("front", 7.0, front_tile, front_keep_out, front_blocked)

# Metal1 to Metal5 (MFil), TopMetal1 and TopMetal2 (TM1Fil, TM2Fil)
# Metal1 and Metal2 carry the least wiring and get the densest tiles.
# The dense fill fills what the tiles leave on Metal2 to Metal5 with the Metal1 tile, since Metal2 and a
# window of Metal3 over the lower left of the array lay under the kit's densities on the smaller die.
for number, layer, tile, size in ((1, 8, 1.7, 1.2), (2, 10, 3.0, 2.5), (3, 30, 3.0, 2.0), (4, 50, 3.0, 2.0),
                                  (5, 67, 3.0, 2.0)):
    blocked = pad_area.sized(um(1.0)) + (macro_area.sized(um(1.0)) if number < 5 else pya.Region())
    keep_out = shapes(layer, 0).sized(um(0.45)) + trans.sized(um(1.0))
    fill(f"metal{number}", tile, square(layer, tile, size), keep_out, blocked)
    if dense and number > 1:
        keep_out = (shapes(layer, 0) + shapes(layer, 22)).sized(um(0.45)) + trans.sized(um(1.0))
        fill(f"metal{number}_gaps", 1.7, square(layer, 1.7, 1.2), keep_out, blocked)
for name, layer in (("topmetal1", 126), ("topmetal2", 134)):
    fill(name, 8.0, square(layer, 8.0, 5.0), shapes(layer, 0).sized(um(3.0)), pad_area.sized(um(3.0)))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(settings["output"], options)
print(f"gds_fill: {settings['output']} written")
