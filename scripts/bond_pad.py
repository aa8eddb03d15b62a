# Bond pad from the kit's bond pad PCell

import os
import sys

import pya

cell_name = globals().get("cell", "persimmon_bond_pad")
output = globals().get("output")
if not output:
    sys.exit("Bond pad: no output folder, give -rd output=FOLDER")

# Pad geometry, in um
# The top edge meets the pad cell's outer edge. The pad area (dfpad) leaves out a 7 um band of
# TopMetal2 along that edge, the exit metal that the kit's rule Pad.fR asks for. The opening stands
# 7.5 um inside the TopMetal2 edge, so inside the pad area, and 13.5 um from the pad cell's Activ,
# which starts 6 um inside its edge; the kit recommends 11.2 um. The kit's probe pad variant is the
# one that takes this enclosure; it draws no stack below TopMetal2, so no TopVia2 lies under the
# opening.
side = 70.0
enclosure = 7.5
exit_length = 7.0
parameters = {
    "padType": "probepad",
    "shape": "square",
    "diameter": "%gu" % side,
    "hwquota": "1",
    "topMetal": "TM2",
    "stack": "nil",
    "fill": "nil",
    "FlipChip": "no",
    "addFillerEx": "nil",
    "passEncl": "%gu" % enclosure,
}

# Layers by GDS number
TOP_METAL2 = (134, 0)
PASSIV = (9, 0)
DFPAD = (41, 0)
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Draw the PCell into a layout of the kit's technology
layout = pya.Layout()
layout.technology_name = "sg13g2"
library = pya.Library.library_by_name("SG13_dev", "sg13g2")
if library is None:
    sys.exit("Bond pad: the kit's PCell library SG13_dev is not loaded")
variant = layout.create_cell("bondpad", "SG13_dev", parameters)
if variant is None:
    sys.exit("Bond pad: the PCell bondpad could not be made")
for name, value in parameters.items():
    if str(variant.pcell_parameter(name)) != value:
        sys.exit("Bond pad: the PCell took %s = %s, not %s" % (name, variant.pcell_parameter(name), value))

# Copy its shapes into a plain cell with the origin at the lower left corner
pad = layout.create_cell(cell_name)
box = variant.bbox()
pad.insert(pya.CellInstArray(variant.cell_index(), pya.Trans(-box.left, -box.bottom)))
pad.flatten(True)



def um(value):
    return int(round(value / layout.dbu))


# Mark the pad area for the kit's pad rules, all of the TopMetal2 square but the exit band
pad.shapes(layout.layer(*DFPAD)).insert(pya.Box(0, 0, um(side), um(side - exit_length)))


# Check the drawing: one TopMetal2 square, one opening at the chosen enclosure, nothing else
expected_metal = pya.Box(0, 0, um(side), um(side))
expected_opening = expected_metal.enlarged(-um(enclosure), -um(enclosure))
drawn = {}
for index in layout.layer_indexes():
    region = pya.Region(pad.shapes(index))
    region.merge()
    if not region.is_empty():
        info = layout.get_info(index)
        drawn[(info.layer, info.datatype)] = region
if sorted(drawn) != sorted([TOP_METAL2, PASSIV, DFPAD]):
    sys.exit("Bond pad: layers %s drawn, not TopMetal2, Passiv and dfpad alone" % sorted(drawn))
expected_area = pya.Box(0, 0, um(side), um(side - exit_length))
if not expected_area.contains(expected_opening.p1) or not expected_area.contains(expected_opening.p2):
    sys.exit("Bond pad: the opening %s leaves the pad area %s" % (expected_opening, expected_area))
for layer, expected in ((TOP_METAL2, expected_metal), (DFPAD, expected_area), (PASSIV, expected_opening)):
    region = drawn[layer]
    if region.count() != 1 or not region.is_box() or region.bbox() != expected:
        sys.exit("Bond pad: layer %d/%d is %s, not %s" % (layer[0], layer[1], region.bbox(), expected))
print("Bond pad: %s, TopMetal2 %g x %g um, opening %g x %g um at %g um enclosure, %g um exit band" % (
    cell_name, side, side, side - 2 * enclosure, side - 2 * enclosure, enclosure, exit_length))

# Write the layout of the pad cell alone
os.makedirs(output, exist_ok=True)
gds_file = os.path.join(output, cell_name + ".gds")
options = pya.SaveLayoutOptions()
options.add_cell(pad.cell_index())
layout.write(gds_file, options)
print("Bond pad: wrote %s" % gds_file)

# Write the abstract: the TopMetal2 square is the pin, the layers below are kept from the router
lef_file = os.path.join(output, cell_name + ".lef")
rect = "RECT 0 0 %.3f %.3f ;" % (side, side)
lines = [
    "VERSION 5.8 ;",
    "",
    "MACRO %s" % cell_name,
    "  CLASS COVER ;",
    "  ORIGIN 0 0 ;",
    "  FOREIGN %s 0 0 ;" % cell_name,
    "  SIZE %.3f BY %.3f ;" % (side, side),
    "  SYMMETRY X Y R90 ;",
    "  SITE sg13g2_ioSite ;",
    "  PIN pad",
    "    USE SIGNAL ;",
    "    PORT",
    "      LAYER TopMetal2 ;",
    "        " + rect,
    "    END",
    "  END pad",
    "  OBS",
]
for layer in OBSTRUCTED:
    lines += ["    LAYER %s ;" % layer, "      " + rect]
lines += ["  END", "END %s" % cell_name, "END LIBRARY", ""]
with open(lef_file, "w") as stream:
    stream.write("\n".join(lines))
print("Bond pad: wrote %s" % lef_file)
