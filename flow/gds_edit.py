import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--move-cell", help="cell whose lowest, leftmost instance in the top cell is moved")
parser.add_argument("--dx", type=float, default=0.0, help="move in x, um")
parser.add_argument("--add-box", help="LAYER/DATATYPE:LEFT,BOTTOM,RIGHT,TOP in um, drawn in the top cell")
parser.add_argument("input")
parser.add_argument("output")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds edit: no cell {arguments.top} in {arguments.input}")

if arguments.move_cell:
    master = layout.cell(arguments.move_cell)
    if master is None:
        sys.exit(f"gds edit: no cell {arguments.move_cell} in {arguments.input}")
    instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not instances:
        sys.exit(f"gds edit: {arguments.top} places no {arguments.move_cell}")
    instance = min(instances, key=lambda item: (item.dcplx_trans.disp.y, item.dcplx_trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.DCplxTrans(db.DVector(arguments.dx, 0)))
    print(f"gds edit: {arguments.move_cell} at ({before.x:.3f}, {before.y:.3f}) moved by {arguments.dx:.3f} um in x")

if arguments.add_box:
    layer, corners = arguments.add_box.split(":")
    number, datatype = (int(value) for value in layer.split("/"))
    box = db.DBox(*(float(value) for value in corners.split(",")))
    top.shapes(layout.layer(number, datatype)).insert(box)
    print(f"gds edit: box {box} added on {number}/{datatype}")

layout.write(arguments.output)
