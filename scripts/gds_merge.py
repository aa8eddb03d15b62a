# GDS of the routed chip from its DEF

import os
import sys

import klayout.db as db

def_file, seal_ring_file, bond_pad_dir, gds_file = sys.argv[1:5]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
views = os.path.join(kit, "libs.ref")
bond_pad = "persimmon_bond_pad"
bond_pad_views = [os.path.join(bond_pad_dir, bond_pad + suffix) for suffix in (".lef", ".gds")]
for path in bond_pad_views:
    if not os.path.isfile(path):
        sys.exit("Merge: the bond pad view %s does not exist" % path)

# Read the DEF with the kit's LEF views and layer map, taking each cell's layout from the
# kit's GDS (standard cells, pad cells and SRAMs) and the bond pad's from its generated GDS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(views, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(views, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(views, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(views, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.join(views, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    bond_pad_views[0],
]
config.macro_layout_files = [
    os.path.join(views, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(views, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(views, "sg13g2_sram", "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds"),
    os.path.join(views, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x64_c2_bm_bist.gds"),
    bond_pad_views[1],
]
config.macro_resolution_mode = 2
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.produce_cell_outlines = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_regions = False

layout = db.Layout()
print("Merge: reading %s" % def_file)
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "persimmon":
    sys.exit("Merge: the DEF gives no single top cell persimmon")

# Fail on any cell that has no layout from the kit
# The SRAMs' bit-cell corner, edge and tap cells are empty in the kit's GDS itself.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if "_BITKIT_" in cell.name:
        continue
    empty.append(cell.name)
if empty:
    sys.exit("Merge: %d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# Mark the die boundary, over which the density rules count
die = top.bbox()
boundary = layout.layer(189, 0)
top.shapes(boundary).insert(die)

# Add the seal ring's shapes to the top cell itself
seal = db.Layout()
seal.read(seal_ring_file)
seal_top = seal.top_cell()
if seal_top.bbox().width() != die.width() or seal_top.bbox().height() != die.height():
    sys.exit("Merge: the seal ring is %s, the die %s" % (seal_top.bbox(), die))
seal_top.flatten(True)
shift = db.Trans(die.left - seal_top.bbox().left, die.bottom - seal_top.bbox().bottom)
for index in seal.layer_indexes():
    info = seal.get_info(index)
    target = layout.layer(info.layer, info.datatype)
    for shape in seal_top.shapes(index).each():
        top.shapes(target).insert(shape, shift)
print("Merge: seal ring added around the die %s" % die.to_dtype(layout.dbu))

# Check that every pad cell has its bond pad from the database, whose exit band along the top
# edge meets the pad cell's outer edge
pads = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("sg13g2_IOPad")]
bonds = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == bond_pad]
if not pads or len(bonds) != len(pads):
    sys.exit("Merge: %d bond pads %s for %d pad cells" % (len(bonds), bond_pad, len(pads)))
for bond in bonds:
    outline = layout.cell(bond.cell_index).bbox()
    exit_edge = db.Edge(outline.left, outline.top, outline.right, outline.top).transformed(bond.trans)
    touched = [pad for pad in pads if pad.bbox().touches(bond.bbox()) and not pad.bbox().overlaps(bond.bbox())]
    if len(touched) != 1 or not (touched[0].bbox().contains(exit_edge.p1) and touched[0].bbox().contains(exit_edge.p2)):
        sys.exit("Merge: the bond pad at %s does not meet one pad cell with its exit edge"
                 % bond.bbox().to_dtype(layout.dbu))
print("Merge: %d bond pads %s, each with its exit edge on a pad cell's outer edge" % (len(bonds), bond_pad))

layout.write(gds_file)
print("Merge: wrote %s with %d cells" % (gds_file, layout.cells()))
