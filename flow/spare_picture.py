import argparse
import re
import struct
import sys
import zlib

import numpy

# marks the spare cells in white on a layout picture of the die and a margin around it
parser = argparse.ArgumentParser()
parser.add_argument("picture")
parser.add_argument("def_file")
parser.add_argument("lef")
parser.add_argument("margin", type=float, help="um that the picture shows around the die on each side")
parser.add_argument("output")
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

# each spare is drawn at least 3 pixels wide, so that a cluster shows at any resolution
colour = numpy.array([255, 255, 255], numpy.uint8)
for name, master, x, y, _ in spares:
    if master not in sizes:
        fail(f"{master} of {name} is not in {arguments.lef}")
    cell_width, cell_height = sizes[master]
    left = (int(x) / units - x0) * scale_x
    bottom = (int(y) / units - y0) * scale_y
    column0 = int(left)
    column1 = max(column0 + 3, int(left + cell_width * scale_x))
    row1 = height - int(bottom)
    row0 = min(row1 - 3, height - int(bottom + cell_height * scale_y))
    image[max(row0, 0):min(row1, height), max(column0, 0):min(column1, width)] = colour
write_png(arguments.output, image)
print(f"spare picture: {len(spares)} spare cells marked in {arguments.output}")
