# Copy of a chip GDS with one standard cell moved

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--master", default="sg13g2_nand2_1", help="cell whose first instance in the top cell is moved")
parser.add_argument("--offset", nargs=2, type=float, default=(0.0, 3.78), metavar=("DX", "DY"),
                    help="move in um, by default one row up")
arguments = parser.parse_args()

# Read the layout
layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
print("Move: read %s, top cell %s" % (arguments.input, top.name), flush=True)

# Move the first instance of the cell
shift = db.DVector(*arguments.offset).to_itype(layout.dbu)
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name != arguments.master:
        continue
    before = instance.bbox().to_dtype(layout.dbu)
    instance.transform(db.Trans(shift))
    print("Move: %s at %s moved by (%.3f, %.3f) um" % (arguments.master, before, *arguments.offset))
    break
else:
    sys.exit("Move: no instance of %s in %s" % (arguments.master, top.name))

layout.write(arguments.output)
print("Move: wrote %s" % arguments.output)
