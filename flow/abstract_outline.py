import argparse
import re
import sys


def die_polygon(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not area:
        sys.exit(f"no DIEAREA in {def_path}")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


# horizontal slabs of a rectilinear polygon, each cut into the spans that lie inside it
def rectangles(points):
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    upright = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    pieces = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in upright if y0 < middle < y1)
        if len(crossings) % 2:
            sys.exit("the die outline is not a closed rectilinear polygon")
        for x0, x1 in zip(crossings[0::2], crossings[1::2]):
            pieces.append([x0, low, x1, high])
    merged = []
    for piece in pieces:
        for other in merged:
            if other[0] == piece[0] and other[2] == piece[2] and other[3] == piece[1]:
                other[3] = piece[3]
                break
        else:
            merged.append(piece)
    return merged


def clip(rect, outline):
    x0, y0, x1, y1 = rect
    for ox0, oy0, ox1, oy1 in outline:
        cx0, cy0, cx1, cy1 = max(x0, ox0), max(y0, oy0), min(x1, ox1), min(y1, oy1)
        if cx0 < cx1 and cy0 < cy1:
            yield cx0, cy0, cx1, cy1


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--free", action="append", default=[], help="a layer that the block leaves to the chip")
    args = parser.parse_args()

    outline = rectangles(die_polygon(args.def_file))
    lines = open(args.lef).read().splitlines()
    result = []
    in_obstructions = False
    dropped = clipped = freed = 0
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"] and line.startswith("    "):
            layer = words[1]
        if words[:1] == ["OBS"]:
            in_obstructions = True
            result.append(line)
            result.append("    LAYER OVERLAP ;")
            result.extend(f"     RECT  {' '.join(number(v) for v in rect)} ;" for rect in outline)
            continue
        if in_obstructions and words[:1] == ["END"]:
            in_obstructions = False
        if in_obstructions and words[:1] == ["RECT"]:
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"obstruction not understood: {line.strip()}")
            if layer in args.free:
                freed += 1
                continue
            rect = [float(v) for v in words[1:5]]
            kept = list(clip(rect, outline))
            if len(kept) != 1 or kept[0] != tuple(rect):
                clipped += 1
                dropped += not kept
            result.extend(f"     RECT  {' '.join(number(v) for v in piece)} ;" for piece in kept)
            continue
        if in_obstructions and words[:1] == ["POLYGON"]:
            sys.exit("polygon obstructions are not handled")
        result.append(line)
    if not any(line.split()[:1] == ["OBS"] for line in lines):
        sys.exit(f"no OBS section in {args.lef}")

    # a layer left without shapes loses its header
    cleaned = []
    for index, line in enumerate(result):
        following = result[index + 1].split()[:1] if index + 1 < len(result) else []
        if line.split()[:1] == ["LAYER"] and line.startswith("    ") and following != ["RECT"]:
            continue
        cleaned.append(line)
    open(args.output, "w").write("\n".join(cleaned) + "\n")
    print(f"abstract outline: {len(outline)} overlap rectangles, {clipped} obstructions cut to the outline, "
          f"{dropped} of them wholly outside, {freed} taken off {', '.join(args.free) or 'no layer'}")


main()
