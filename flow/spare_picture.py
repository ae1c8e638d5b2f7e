import argparse
import re
import struct
import sys
import zlib

import numpy

from spare_use import pin_directions, spare_use

# marks the spare cells in white on a layout picture of the die and a margin around it. For a metal-only
# change, the picture is dimmed, the spares that the change took are drawn in red and the wires of the changed
# nets in yellow
parser = argparse.ArgumentParser()
parser.add_argument("picture")
parser.add_argument("def_file")
parser.add_argument("lef")
parser.add_argument("margin", type=float, help="um that the picture shows around the die on each side")
parser.add_argument("output")
parser.add_argument("--changed-nets", metavar="FILE", help="nets of a metal-only change, one a line")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"spare picture: {text}")


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG file")
    position = 8
    header = None
    body = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunk = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", chunk)
        elif kind == b"IDAT":
            body += chunk
        position += 12 + length
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        fail(f"{path} is not 8-bit RGB or RGBA without interlace")
    raw = zlib.decompress(body)
    stride = width * channels
    rows = numpy.zeros((height, stride), numpy.int32)
    previous = numpy.zeros(stride, numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], numpy.uint8).astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) >> 1
                elif kind == 4:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                else:
                    fail(f"{path} has an unknown row filter {kind}")
                current[index] = (line[index] + value) & 255
        rows[row] = current
        previous = current
    return rows.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# cell sizes from the LEF, spare places from the DEF
sizes = {name: (float(w), float(h)) for name, w, h in
         re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(arguments.lef).read(), re.S)}
text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
spares = re.findall(r"^\s*- (spare_\d+_\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
if not spares:
    fail(f"no spare cell in {arguments.def_file}")

image = read_png(arguments.picture)
height, width, _ = image.shape
die = [(int(x) / units, int(y) / units) for x, y in
       re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
x0 = min(x for x, _ in die) - arguments.margin
y0 = min(y for _, y in die) - arguments.margin
x1 = max(x for x, _ in die) + arguments.margin
y1 = max(y for _, y in die) + arguments.margin
scale_x = width / (x1 - x0)
scale_y = height / (y1 - y0)


def paint(column0, row0, column1, row1, colour):
    image[max(row0, 0):min(row1, height), max(column0, 0):min(column1, width)] = colour


# each spare is drawn at least 3 pixels wide, so that a cluster shows at any resolution; a border sets it off
# from the wires around it
def draw_spares(names, colour, least, border=0):
    for name, master, x, y, _ in spares:
        if name not in names:
            continue
        cell_width, cell_height = sizes[master]
        left = (int(x) / units - x0) * scale_x
        bottom = (int(y) / units - y0) * scale_y
        column0 = int(left)
        column1 = max(column0 + least, int(left + cell_width * scale_x))
        row1 = height - int(bottom)
        row0 = min(row1 - least, height - int(bottom + cell_height * scale_y))
        if border:
            paint(column0 - border, row0 - border, column1 + border, row1 + border, numpy.zeros(3, numpy.uint8))
        paint(column0, row0, column1, row1, colour)


# each wire is drawn 3 pixels wide, from point to point of its segments, where a star repeats the last
# coordinate and a virtual point starts a new run without a wire to it
def draw_wires(statement, colour):
    count = 0
    for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
        segment = re.sub(r"\bRECT\s*\([^)]*\)", " ", segment)
        last = None
        for virtual, values in re.findall(r"(VIRTUAL\s*)?\(([^)]*)\)", segment):
            words = values.split()
            point = tuple(last[index] if words[index] == "*" else int(words[index]) for index in (0, 1))
            if last is not None and not virtual:
                columns = sorted(int((x / units - x0) * scale_x) for x in (last[0], point[0]))
                rows = sorted(height - int((y / units - y0) * scale_y) for y in (last[1], point[1]))
                paint(columns[0] - 1, rows[0] - 2, columns[1] + 2, rows[1] + 1, colour)
                count += 1
            last = point
    return count

for name, master, x, y, _ in spares:
    if master not in sizes:
        fail(f"{master} of {name} is not in {arguments.lef}")

if not arguments.changed_nets:
    draw_spares({name for name, *_ in spares}, numpy.array([255, 255, 255], numpy.uint8), 3)
    write_png(arguments.output, image)
    print(f"spare picture: {len(spares)} spare cells marked in {arguments.output}")
    sys.exit(0)

# a metal-only change: the taken spares are drawn last, over the wires that reach them
taken = {name for name, spare in spare_use(text.splitlines(), pin_directions(arguments.lef)).items() if spare["taken"]}
if not taken:
    fail(f"no spare taken in {arguments.def_file}")
names = open(arguments.changed_nets).read().split()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
statements = {match.group(1): match.group(0) for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", nets, re.M | re.S)}
missing = [name for name in names if name not in statements]
if missing:
    fail(f"changed nets not in {arguments.def_file}: {', '.join(missing[:5])}")
image = (image.astype(numpy.float32) * 0.45).astype(numpy.uint8)
draw_spares({name for name, *_ in spares} - taken, numpy.array([255, 255, 255], numpy.uint8), 3)
segments = sum(draw_wires(statements[name], numpy.array([255, 230, 0], numpy.uint8)) for name in names)
if not segments:
    fail(f"the changed nets have no wires in {arguments.def_file}")
draw_spares(taken, numpy.array([255, 40, 40], numpy.uint8), 6, border=1)
write_png(arguments.output, image)
print(f"spare picture: {len(spares)} spare cells, {len(taken)} taken in red, {segments} wire segments of "
      f"{len(names)} changed nets in yellow, in {arguments.output}")
