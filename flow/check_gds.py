import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--map", dest="map_path", required=True)
arguments = parser.parse_args()

failed = False


def verdict(ok, item, text):
    global failed
    print(f"{'ok  ' if ok else 'FAIL'}  {item:<10} {text}")
    failed = failed or not ok


def finish():
    print(f"views check gds: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


# die outline of the layout, in microns
head = open(arguments.def_path).read(20000)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
area = re.search(r"DIEAREA ([^;]*);", head)
if not units or not area:
    verdict(False, "outline", f"no DIEAREA in the head of {arguments.def_path}")
    finish()
numbers = [int(value) for value in re.findall(r"-?\d+", area.group(1))]
die = db.DPolygon([db.DPoint(x / int(units.group(1)), y / int(units.group(1))) for x, y in zip(numbers[::2], numbers[1::2])])

layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as problem:
    verdict(False, "gds", f"{arguments.gds} does not read: {str(problem).splitlines()[0]}")
    finish()
names = [cell.name for cell in layout.top_cells()]
verdict(names == [arguments.top], "gds", f"{arguments.gds} has top cells {', '.join(names) or 'none'}")
if arguments.top not in names:
    finish()
top = layout.cell(arguments.top)

box = top.dbbox()
close = lambda first, second: all(abs(a - b) < 0.5 * layout.dbu for a, b in
                                  zip((first.left, first.bottom, first.right, first.top),
                                      (second.left, second.bottom, second.right, second.top)))
verdict(close(box, die.bbox()), "size", f"bounding box {box.width():.3f} x {box.height():.3f} um at "
        f"({box.left:.3f}, {box.bottom:.3f}), DIEAREA {die.bbox().width():.3f} x {die.bbox().height():.3f}")

# size and pins of the abstract
try:
    abstract = open(arguments.lef).read()
except OSError:
    abstract = ""
macro = re.search(rf"^MACRO {re.escape(arguments.top)}\s*$(.*?)^END {re.escape(arguments.top)}\s*$", abstract, re.M | re.S)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M) if macro else None
if not size:
    verdict(False, "lef", f"no MACRO {arguments.top} with a SIZE in {arguments.lef}")
    finish()
pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
    layer = None
    ports = "".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S))
    for statement in re.findall(r"[^;]+;", ports):
        words = statement.rstrip(";").split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            pins.setdefault(name, []).append((layer, db.DBox(*(float(word) for word in words[1:5]))))
lef_box = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
verdict(close(box, lef_box), "size", f"LEF SIZE {lef_box.width():.3f} x {lef_box.height():.3f} um")

# label layer of each routing layer
label_layers = {}
for line in open(arguments.map_path):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
        label_layers[(int(fields[2]), int(fields[3]))] = fields[1].split("/")[0]

# one label a pin, on the pin's layer and within its shape
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = label_layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            position = shape.text_dpos
            labels.setdefault(shape.text_string, []).append((layer, db.DPoint(position.x, position.y)))
faults = []
for name, shapes in sorted(pins.items()):
    found = labels.pop(name, [])
    if not any(layer == shape_layer and shape.contains(point) for layer, point in found for shape_layer, shape in shapes):
        faults.append(f"{name} {'has no label' if not found else 'is labelled off its shape'}")
faults += [f"label {name} names no pin" for name in sorted(labels)]
verdict(not faults, "labels", f"{len(pins)} pins of the LEF labelled on their shapes" + (f", {len(faults)} not: " + "; ".join(faults[:3]) if faults else ""))
finish()
