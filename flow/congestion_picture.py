import re
import struct
import sys
import zlib

import numpy

def_path, report_path, picture_path = sys.argv[1:4]
scale = 2.0

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = [(int(x) / units, int(y) / units) for x, y in
           re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
width = max(x for x, _ in outline)
height = max(y for _, y in outline)
columns = int(width / scale) + 1
rows = int(height / scale) + 1
image = numpy.zeros((rows, columns, 3), numpy.uint8)


def fill(x0, y0, x1, y1, colour):
    c0, c1 = int(x0 / scale), max(int(x0 / scale) + 1, int(x1 / scale))
    r0, r1 = int(y0 / scale), max(int(y0 / scale) + 1, int(y1 / scale))
    image[rows - r1:rows - r0, c0:c1] = colour


# die as a polygon of axis-parallel edges, filled row by row
for row in range(rows):
    y = (row + 0.5) * scale
    crossings = sorted(x0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1])
                       if x0 == x1 and min(y0, y1) <= y < max(y0, y1))
    for left, right in zip(crossings[::2], crossings[1::2]):
        image[rows - 1 - row, int(left / scale):int(right / scale)] = (40, 40, 40)

sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34)}
for master, x, y, orient in re.findall(r"- \S+ (RM_\S+) \+ \w+ \( (\d+) (\d+) \) (\w+)", text):
    w, h = sizes[master]
    fill(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h, (110, 110, 150))

# overflow per gcell, from yellow at one track to red at ten or more
report = open(report_path).read()
for overflow, x0, y0, x1, y1 in re.findall(
        r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
    level = min(int(overflow), 10) / 10
    fill(float(x0), float(y0), float(x1), float(y1), (255, int(230 * (1 - level)), 0))

raw = b"".join(b"\x00" + image[r].tobytes() for r in range(rows))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(picture_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
