# Layer-by-layer comparison of two GDS files

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base", help="GDS of the layout before the change")
parser.add_argument("changed", help="GDS of the layout after it")
parser.add_argument("--report", help="table of every layer and its outcome")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--held", nargs="*", default=[], metavar="MASK",
                    help="metal or via masks that the change must also leave as they are, such as Metal5")
arguments = parser.parse_args()

# Masks that a metal-only change may touch, every purpose of each
# Every other layer counts as a base layer: wells, diffusion, poly, implants, contacts and the
# markers drawn with the cells, so that a moved or swapped cell shows there.
metal_mask = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])$")

# Read the kit's layer names, such as Metal2.drawing for 10/0
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
names = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
    if name and source:
        names[(int(source.group(1)), int(source.group(2)))] = name
if not names:
    sys.exit("Layers: no layer names in %s" % properties)
print("Layers: %d layer names from the kit's layer properties" % len(names), flush=True)


def describe(layer, datatype):
    name = names.get((layer, datatype), "unnamed.%d" % datatype)
    mask, _, purpose = name.partition(".")
    if mask.startswith("unnamed"):
        mask = "layer %d" % layer
    return mask, purpose


# Read both layouts
started = time.time()
layouts = []
for path in (arguments.base, arguments.changed):
    if not os.path.isfile(path):
        sys.exit("Layers: %s does not exist" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("Layers: %s has %d top cells" % (path, len(tops)))
    layouts.append(layout)
    print("Layers: read %s, top cell %s, %d cells" % (path, tops[0].name, layout.cells()), flush=True)
base, changed = layouts
if base.top_cell().name != changed.top_cell().name:
    sys.exit("Layers: top cells %s and %s differ" % (base.top_cell().name, changed.top_cell().name))
if abs(base.dbu - changed.dbu) > 1e-12:
    sys.exit("Layers: database units %g and %g differ" % (base.dbu, changed.dbu))
dbu = base.dbu

# Layers of either file
layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))


# Flat multiset of the labels on one layer
def labels(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    found = collections.Counter()
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# Region of one layer in the hierarchical store, or an empty one
def region(layout, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


# Compare the merged geometry of each layer, then its labels
# Deep mode keeps the cells' hierarchy, so the cells that both files share cost little.
store = db.DeepShapeStore()
store.threads = arguments.threads
rows = []
for layer, datatype in sorted(layers):
    mask, purpose = describe(layer, datatype)
    layer_started = time.time()
    difference = region(base, layer, datatype, store) ^ region(changed, layer, datatype, store)
    polygons = difference.count()
    area = difference.area() * dbu * dbu
    extent = difference.bbox().to_dtype(dbu) if polygons else None
    base_labels = labels(base, layer, datatype)
    changed_labels = labels(changed, layer, datatype)
    moved_labels = sum(((base_labels - changed_labels) + (changed_labels - base_labels)).values())
    kind = "metal" if metal_mask.match(mask) else "base"
    differs = polygons > 0 or moved_labels > 0
    rows.append((mask, purpose, layer, datatype, kind, differs, polygons, area, moved_labels, extent))
    outcome = "differs, %d polygons of %.3f um2 within %s, %d labels" % (polygons, area, extent, moved_labels) \
        if differs else "same"
    print("Layers: %s %s %d/%d (%s): %s (%.1f s)" % (mask, purpose, layer, datatype, kind, outcome,
          time.time() - layer_started), flush=True)

if arguments.report:
    with open(arguments.report, "w") as table:
        table.write("# Generated by scripts/gds_layers.py from %s and %s\n" % (arguments.base, arguments.changed))
        table.write("mask\tpurpose\tlayer\tdatatype\tkind\tdiffers\tpolygons\tarea_um2\tlabels\n")
        for mask, purpose, layer, datatype, kind, differs, polygons, area, moved_labels, _ in rows:
            table.write("%s\t%s\t%d\t%d\t%s\t%s\t%d\t%.4f\t%d\n" % (mask, purpose, layer, datatype, kind,
                        "yes" if differs else "no", polygons, area, moved_labels))

# Name the masks that changed
changed_masks = sorted({row[0] for row in rows if row[5]}, key=lambda mask: min(r[2] for r in rows if r[0] == mask))
base_rows = [row for row in rows if row[5] and row[4] == "base"]
held_rows = [row for row in rows if row[5] and row[0] in arguments.held]
print("Layers: %d layers compared in %.0f s" % (len(rows), time.time() - started))
print("Layers: masks changed: %s" % (", ".join(changed_masks) if changed_masks else "none"))
if base_rows:
    print("Layers: FAIL, base layers changed: %s" % ", ".join("%s %s (%d/%d)" % row[:4] for row in base_rows))
if held_rows:
    print("Layers: FAIL, held masks changed: %s" % ", ".join("%s %s (%d/%d)" % row[:4] for row in held_rows))
if base_rows or held_rows:
    sys.exit(1)
print("Layers: PASS, %s%s" % ("only metal and via masks changed" if changed_masks else "no layer changed",
                              ", none of the held masks %s" % ", ".join(arguments.held) if arguments.held else ""))
