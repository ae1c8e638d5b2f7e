import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cells", action="append", required=True)
parser.add_argument("--map", dest="map_path", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("output")
arguments = parser.parse_args()

# the memories share their leaf cells, which are read once
library = db.Layout()
for path in arguments.cells:
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    library.read(path, library_options)

# routing, vias and pins from the DEF; every cell's drawing from the kit's GDS, never from LEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments.map_path
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = [library]
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_fills = False

merged = db.Layout()
merged.read(arguments.def_path, options)
top = merged.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.def_path}")
for cell in list(merged.top_cells()):
    if cell.cell_index() != top.cell_index():
        merged.delete_cell_rec(cell.cell_index())
merged.write(arguments.output)

# read back, and check the result against the DEF's own text
written = db.Layout()
written.read(arguments.output)
top = written.top_cell()
failures = []
if top.name != arguments.top:
    failures.append(f"top cell is {top.name}, not {arguments.top}")

allow_empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in written.each_cell():
    if cell.is_ghost_cell():
        failures.append(f"cell {cell.name} has no layout")
    elif cell.is_empty() and not (allow_empty and allow_empty.fullmatch(cell.name)):
        failures.append(f"cell {cell.name} is empty")

text = open(arguments.def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = written.dbu * units
if abs(scale - 1.0) > 1e-9:
    sys.exit(f"gds: database unit {written.dbu} does not match the DEF's {units} per micron")

# layer numbers of drawn metal and cuts from the map file
drawn = {}
for line in open(arguments.map_path):
    fields = line.split()
    if len(fields) == 4 and ("NET" in fields[1].split(",") or fields[1] == "VIA"):
        drawn[fields[0]] = (int(fields[2]), int(fields[3]))

# every placed cell, and the master of each
component_section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
masters = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", component_section, re.M))
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
for master, count in masters.items():
    if placed[master] != count:
        failures.append(f"{count} instances of {master} in the DEF, {placed[master]} in the GDS")


# every wire segment, patch and via of the supply and signal nets
def wiring(section_name):
    section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
    return re.findall(r"\(|\)|;|[^\s();]+", section.group(1)) if section else []


def statements(tokens):
    position = 0
    while position < len(tokens):
        if tokens[position] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            position += 1
            continue
        layer = tokens[position + 1]
        position += 2
        coordinates = []
        patch = None
        via = None
        repeat = (1, 1, 0, 0)
        x = y = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    values.append(tokens[position])
                    position += 1
                position += 1
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                coordinates.append((x, y))
            elif token == "RECT":
                patch = tuple(int(value) for value in tokens[position + 2:position + 6])
                position += 7
            elif token in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                position += 2
            elif token in ("+", "TAPER") or re.fullmatch(r"-?\d+", token):
                position += 1
            elif token == "DO":
                repeat = (int(tokens[position + 1]), int(tokens[position + 3]),
                          int(tokens[position + 5]), int(tokens[position + 6]))
                position += 7
            elif token in ("NEW", "ROUTED", "FIXED", "COVER", ";", "-", "VIRTUAL") or token.startswith("USE"):
                break
            elif coordinates and via is None and re.fullmatch(r"[A-Za-z_][\w$\[\].]*", token):
                via = token
                position += 1
            else:
                break
        yield layer, coordinates, patch, via, repeat


expected_vias = collections.Counter()
spines = collections.defaultdict(db.Region)
for section_name in ("SPECIALNETS", "NETS"):
    for layer, coordinates, patch, via, repeat in statements(wiring(section_name)):
        if patch:
            x, y = coordinates[-1]
            spines[layer].insert(db.Box(x + patch[0] + 1, y + patch[1] + 1, x + patch[2] - 1, y + patch[3] - 1))
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            if (x0, y0) == (x1, y1):
                continue
            if y0 == y1:
                spines[layer].insert(db.Box(min(x0, x1), y0 - 1, max(x0, x1), y0 + 1))
            else:
                spines[layer].insert(db.Box(x0 - 1, min(y0, y1), x0 + 1, max(y0, y1)))
        if via:
            x, y = coordinates[-1]
            columns, rows, step_x, step_y = repeat
            for column in range(columns):
                for row in range(rows):
                    expected_vias[(via, x + column * step_x, y + row * step_y)] += 1

found_vias = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_"):
        continue
    if instance.is_regular_array():
        for index_a in range(instance.na):
            for index_b in range(instance.nb):
                at = instance.trans.disp + instance.a * index_a + instance.b * index_b
                found_vias[(name[4:], at.x, at.y)] += 1
    else:
        found_vias[(name[4:], instance.trans.disp.x, instance.trans.disp.y)] += 1
missing_vias = expected_vias - found_vias
if missing_vias:
    sample = ", ".join(f"{via} at ({x}, {y})" for via, x, y in list(missing_vias)[:5])
    failures.append(f"{sum(missing_vias.values())} of {sum(expected_vias.values())} vias missing, such as {sample}")

wires = 0
for layer, region in spines.items():
    if layer not in drawn:
        failures.append(f"layer {layer} of the DEF has no drawn layer in the map")
        continue
    index = written.find_layer(*drawn[layer])
    shapes = db.Region(top.shapes(index)) if index is not None else db.Region()
    missing = region - shapes
    wires += region.count()
    if not missing.is_empty():
        failures.append(f"{missing.count()} of {region.count()} wire pieces on {layer} are not covered, such as {missing[0]}")

# a label on each port
ports = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
labels = 0
for index in written.layer_indexes():
    if written.get_info(index).datatype == 25:
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
if labels != ports:
    failures.append(f"{ports} ports in the DEF, {labels} labels in the GDS")

print(f"gds: {sum(masters.values())} cells, {sum(expected_vias.values())} vias, {wires} wire pieces checked in {arguments.output}")
for failure in failures:
    print(f"gds: FAIL {failure}")
sys.exit(1 if failures else 0)
