# Density fill of the chip's GDS, in the top cell

import argparse
import multiprocessing
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="box in um that gets no fill on Metal1 to Metal4, nor Activ and GatPoly")
parser.add_argument("--jobs", type=int, default=1, help="layers filled at once")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def drawn(layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# Fill inside the seal ring, 5 um clear of its inner edge
seal = drawn(39, 0)
holes = [polygon for polygon in seal.holes().each()]
if not holes:
    raise SystemExit("Fill: no seal ring found on EdgeSeal")
inner = db.Region(max(holes, key=lambda polygon: polygon.area())).sized(-um(5.0))

# Instances placed in the top cell, vias aside; pads, bond pads and SRAMs get no fill of their own
# layers. Bond pads hold TopMetal2 alone, so the front-end fill and the fill of Metal1 to Metal5
# may pass under them. Without that fill the bond pad area, 7.7% of the die, would take Metal1
# below the kit's minimum density.
cells = db.Region()
pads = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("VIA_"):
        continue
    box = instance.bbox()
    if name == "persimmon_bond_pad":
        pads.insert(box)
        continue
    cells.insert(box)
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        pads.insert(box)
    elif name.startswith("RM_IHPSG13_"):
        macros.insert(box)
cells.merge()
pads.merge()
macros.merge()
keepout = db.Region(db.Box(um(arguments.keepout[0]), um(arguments.keepout[1]),
                           um(arguments.keepout[2]), um(arguments.keepout[3])))


# Tile a region with one shape, in passes from several anchors, and return the placed shapes
# Every anchor lies on the 5 nm drawing grid. One fixed anchor fits a tile into a narrow gap
# between routes only where the gap happens to line up with it, so each further pass shifts the
# pattern by half a pitch and fills what the passes before left free.
def tile_region(region, layer, shape, pitch_x, pitch_y):
    tile = layout.create_cell("fill_tile")
    index = layout.layer(layer, 22)
    tile.shapes(index).insert(db.Box(um(shape[0]), um(shape[1]), um(shape[2]), um(shape[3])))
    holder = layout.create_cell("fill_holder")
    footprint = db.Box(0, 0, um(pitch_x), um(pitch_y))
    for anchor_x, anchor_y in [(0, 0), (pitch_x / 2, 0), (0, pitch_y / 2), (pitch_x / 2, pitch_y / 2)]:
        remaining = db.Region()
        holder.fill_region(region, tile.cell_index(), footprint, db.Point(um(anchor_x), um(anchor_y)),
                           remaining, db.Vector(0, 0))
        region = remaining
    placed = db.Region(holder.begin_shapes_rec(index))
    placed.merge()
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(tile.cell_index())
    return placed


# Fill of one metal layer
# Metal1 to Metal5 get 2 x 1.5 um shapes 0.6 um apart, with 0.2 um of margin besides that to any
# metal, the pad cells' included. Shapes this small fit between the routes, which the kit's 800 um
# windows need over the logic. Metal2 to Metal4 then get 1 um squares in the gaps left, 0.45 um
# from any metal or fill. The SRAMs get no fill on the layers that they use inside, and the
# keep-out none on Metal1 to Metal4.
def fill_metal(name, layer):
    region = inner - drawn(layer).sized(um(0.2))
    if layer != 67:
        region = region - macros.sized(um(1.0)) - keepout
    placed = tile_region(region, layer, (0.3, 0.3, 2.3, 1.8), 2.6, 2.1)
    report = ["%s, %d shapes" % (name, placed.count())]
    if layer in (10, 30, 50):
        taken = drawn(layer) + placed
        region = inner - taken.sized(um(0.15)) - macros.sized(um(1.0)) - keepout
        gaps = tile_region(region, layer, (0.3, 0.3, 1.3, 1.3), 1.6, 1.6)
        report.append("%s gaps, %d shapes" % (name, gaps.count()))
        placed = placed + gaps
    return [(layer, placed)], report


# TopMetal1 and TopMetal2: 5 x 10 um shapes 3 um apart, 2 um of margin besides that
def fill_top_metal(name, layer):
    region = inner - drawn(layer).sized(um(2.0)) - pads.sized(um(3.0))
    placed = tile_region(region, layer, (1.5, 1.5, 6.5, 11.5), 8.0, 13.0)
    return [(layer, placed)], ["%s, %d shapes" % (name, placed.count())]


# Activ and GatPoly together: a 3.4 um Activ square and a 2.6 x 3.8 um GatPoly bar 1.1 um
# beside it, on a 8.2 x 5.0 um pitch, outside every cell and clear of the seal ring's devices
def fill_front(name, layer):
    front = drawn(1) + drawn(5) + drawn(6) + drawn(31)
    region = inner - cells.sized(um(1.2)) - front.sized(um(1.2)) - keepout
    tile = layout.create_cell("fill_tile_front")
    tile.shapes(layout.layer(1, 22)).insert(db.Box(um(0.0), um(0.8), um(3.4), um(4.2)))
    tile.shapes(layout.layer(5, 22)).insert(db.Box(um(4.5), um(0.6), um(7.1), um(4.4)))
    holder = layout.create_cell("fill_holder_front")
    holder.fill_region(region, tile.cell_index(), db.Box(0, 0, um(8.2), um(5.0)), db.Point(0, 0))
    result = []
    for target in (1, 5):
        placed = db.Region(holder.begin_shapes_rec(layout.layer(target, 22)))
        placed.merge()
        result.append((target, placed))
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(tile.cell_index())
    return result, ["Activ, %d shapes; GatPoly, %d shapes" % (result[0][1].count(), result[1][1].count())]


# Fill one layer in a worker and hand back plain boxes
def run_job(job):
    started = time.time()
    function, name, layer = job
    result, report = function(name, layer)
    boxes = [(target, [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in placed.each())])
             for target, placed in result]
    return boxes, report, time.time() - started


jobs = [(fill_metal, "Metal1", 8), (fill_metal, "Metal2", 10), (fill_metal, "Metal3", 30),
        (fill_metal, "Metal4", 50), (fill_metal, "Metal5", 67), (fill_top_metal, "TopMetal1", 126),
        (fill_top_metal, "TopMetal2", 134), (fill_front, "Activ", 1)]

# Fill the layers, each in its own process
with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
    for boxes, report, seconds in pool.imap_unordered(run_job, jobs):
        for target, shapes in boxes:
            index = layout.layer(target, 22)
            for left, bottom, right, top_edge in shapes:
                top.shapes(index).insert(db.Box(left, bottom, right, top_edge))
        for line in report:
            print("Fill: %s (%.0f s)" % (line, seconds), flush=True)

layout.write(arguments.output)
print("Fill: wrote %s" % arguments.output)
