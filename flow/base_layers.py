import argparse
import collections
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only change may touch, every datatype
METAL_LAYERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66,
    "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
}

# every other layer of the kit, every datatype. MIM, Vmim, Passiv and the other masks above Metal1 that
# are not metal or via are compared as well, because a metal-only change leaves them alone too
BASE_LAYERS = {
    "Substrate": 40, "Activ": 1, "GatPoly": 5, "PolyRes": 128, "NWell": 31, "nBuLay": 32, "PWell": 46, "pSD": 14,
    "nSD": 7, "SalBlock": 28, "ThickGateOx": 44, "Cont": 6, "isoNWell": 257,
    "NLDB": 15, "PLDB": 45, "RedBuLay": 92, "NLDD": 112, "PLDD": 113, "NExt": 114, "PExt": 115, "NExtHV": 116,
    "PExtHV": 117, "INLDPWL": 127, "nBuLayCut": 131,
    "BiWind": 3, "BasPoly": 13, "EmWind": 33, "DeepCo": 35, "EmPoly": 55, "Varicap": 70, "EmWind3": 90,
    "EmWiHV3": 91, "ColOpen": 101, "ColWind": 139, "EmWiHV": 156, "DeepVia": 152, "LBE": 157,
    "MIM": 36, "Vmim": 129, "Passiv": 9, "dfpad": 41, "ThinFilmRes": 146, "IND": 27, "EdgeSeal": 39,
    "TEXT": 63, "Recog": 99, "DigiBnd": 16, "RES": 24, "SRAM": 25, "TRANS": 26, "DigiSub": 60, "HeatTrans": 51,
    "HeatRes": 52, "NoRCX": 148, "NoMetFiller": 160, "IC": 48, "NoDRC": 62, "RadHard": 68, "MemCap": 69,
    "SMOS": 93, "EXTBlock": 111, "prBoundary": 189,
    "BackMetal1": 20, "BackPassiv": 23, "IntBondVia": 72, "IntBondMet": 73, "DevBondVia": 74, "DevBondMet": 75,
    "DevTrench": 76, "Redist": 77, "FBE": 54, "AntVia1": 83, "AntMetal2": 84, "AntMetal1": 132, "FLM": 142,
    "SNSRing": 135, "Sensor": 136, "SNSArms": 137, "SNSCMOSVia": 138, "SNSBotVia": 149, "SNSTopVia": 151,
    "GraphBot": 78, "GraphTop": 79, "GraphCont": 85, "SiWG": 86, "SiGrating": 87, "SiNGrating": 88,
    "GraphPas": 89, "GraphPad": 97, "GraphMetal1": 109, "GraphMet1L": 110, "GraphGate": 118, "SiNWG": 119,
    "Polimide": 98, "MEMPAD": 124, "HafniumOx": 143, "MEMVia": 145, "RFMEM": 147, "FGEtch": 153, "CtrGat": 154,
    "FGImp": 155, "AlCuStop": 159,
    "Exchange0": 190, "Exchange1": 191, "Exchange2": 192, "Exchange3": 193, "Exchange4": 194,
}

# more differing entries than this in one layer are compared by a hierarchical XOR of the whole layer
WINDOW_ENTRIES = 1000

LAYER_NAMES = {number: name for name, number in {**METAL_LAYERS, **BASE_LAYERS}.items()}
METAL_NUMBERS = set(METAL_LAYERS.values())
BASE_NUMBERS = set(BASE_LAYERS.values())

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--map", dest="map_path", required=True, help="the platform's GDS layer map")
parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--xor-all", action="store_true", help="XOR every layer, also where the hierarchies agree")
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()

failed = False


def verdict(ok, item, text):
    global failed
    print(f"{'ok  ' if ok else 'FAIL'}  {item:<18} {text}", flush=True)
    failed = failed or not ok


def finish():
    print(f"base layers: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def crashed(kind, problem, trace):
    sys.__excepthook__(kind, problem, trace)
    print("base layers: FAIL")
    sys.exit(1)


sys.excepthook = crashed


def layer_name(layer):
    return f"{LAYER_NAMES.get(layer[0], '?')} {layer[0]}/{layer[1]}"


def kit_layers():
    problems = [f"layer {number} is in both lists" for number in sorted(METAL_NUMBERS & BASE_NUMBERS)]

    # metal and via layers of the layer map
    mapped = set()
    for line in open(arguments.map_path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
            continue
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        number = int(fields[2])
        if name in METAL_LAYERS:
            mapped.add(name)
            if METAL_LAYERS[name] != number:
                problems.append(f"map has {name} on {number}, the metal list on {METAL_LAYERS[name]}")
        elif number not in BASE_NUMBERS:
            problems.append(f"map has {' '.join(fields[:2])} on {number}, which neither list holds")
    problems += [f"map has no {name}" for name in METAL_LAYERS if name not in mapped]

    # every layer of the layer properties, by name
    named = {}
    for properties in ElementTree.parse(arguments.properties).getroot().iter("properties"):
        name = (properties.findtext("name") or "").split(".")[0]
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            named.setdefault(name, set()).add(int(source.group(1)))
    if not named:
        problems.append(f"no layers read from {arguments.properties}")
    for name, numbers in sorted(named.items()):
        listed = METAL_LAYERS.get(name, BASE_LAYERS.get(name))
        if numbers != {listed}:
            problems.append(f"layer properties have {name} on {sorted(numbers)}, the lists on {listed}")
    problems += [f"layer properties have no {name}" for name in LAYER_NAMES.values() if name not in named]
    return problems


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as problem:
        verdict(False, "read", f"{path} does not read: {str(problem).splitlines()[0]}")
        return None
    names = [cell.name for cell in layout.top_cells()]
    verdict(names == [arguments.top], "top cell", f"{path} has top cells {', '.join(names) or 'none'}")
    return layout if arguments.top in names else None


def placement(instance):
    array = instance.cell_inst
    trans = array.cplx_trans if array.is_complex() else array.trans
    if array.is_regular_array():
        return f"{trans} {array.a} {array.b} {array.na} {array.nb}"
    return str(trans)


def summarize(layout):
    # Each cell gets, for every layer under it, a digest of its own shapes and of its placed children's
    # digests, and flat counts of shapes and texts. Equal digests of the top cell mean equal flat
    # geometry, so only layers whose digests differ need the XOR. The top cell's entries keep their
    # boxes, which confine the XOR to where the two files differ.
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)
    indexes = {layer: index for index, layer in layers.items()}
    top = layout.cell(arguments.top).cell_index()
    digests, counts, boxes = {}, {}, {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        entries = collections.defaultdict(list)
        count = collections.defaultdict(lambda: [0, 0])
        for index, layer in layers.items():
            if layer[0] in METAL_NUMBERS:
                continue
            for shape in cell.shapes(index).each():
                entry = str(shape)
                entries[layer].append(entry)
                count[layer][1 if shape.is_text() else 0] += 1
                if cell_index == top:
                    boxes[entry] = shape.bbox()
        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if not child:
                continue
            where = placement(instance)
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            for layer, digest in child.items():
                entry = digest + " " + where
                entries[layer].append(entry)
                if cell_index == top:
                    boxes[entry] = (instance.cell_inst, indexes[layer])
            for layer, (shapes, texts) in counts[instance.cell_index].items():
                count[layer][0] += shapes * size
                count[layer][1] += texts * size
        digests[cell_index] = {layer: hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
                               for layer, items in entries.items()}
        counts[cell_index] = dict(count)
        if cell_index == top:
            placed = {layer: collections.Counter(items) for layer, items in entries.items()}

    # every layer that holds shapes anywhere in the file
    present = set()
    for index, layer in layers.items():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            present.add(layer)
    return digests[top], counts[top], present, placed, boxes


def window(layer):
    # Shapes that both top cells place alike add the same to both flat layers, so the XOR lies
    # within the boxes of the entries that only one of them holds
    first, second = (summary[3].get(layer, collections.Counter()) for summary in summaries)
    entries = list((first - second) + (second - first))
    if len(entries) > WINDOW_ENTRIES:
        return None
    region = db.Region()
    for entry in entries:
        layout, summary = (layouts[0], summaries[0]) if entry in first else (layouts[1], summaries[1])
        box = summary[4][entry]
        if isinstance(box, tuple):
            box = box[0].bbox(layout, box[1])
        region.insert(box.enlarged(1, 1))
    return region.merged()


def flat_region(layout, layer, area):
    index = layout.find_layer(*layer)
    if area is None:
        return db.Region(layout.cell(arguments.top).begin_shapes_rec(index), store)
    return db.Region(db.RecursiveShapeIterator(layout, layout.cell(arguments.top), index, area, False)) & area


def flat_texts(layout, layer, area):
    index = layout.find_layer(*layer)
    if area is None:
        texts = db.Texts(layout.cell(arguments.top).begin_shapes_rec(index))
    else:
        texts = db.Texts(db.RecursiveShapeIterator(layout, layout.cell(arguments.top), index, area, False))
    return collections.Counter(str(text) for text in texts.each())


start = time.time()

try:
    problems = kit_layers()
except (OSError, ElementTree.ParseError) as problem:
    problems = [str(problem)]
verdict(not problems, "layer lists", f"{len(METAL_LAYERS)} metal and via layers, {len(BASE_LAYERS)} compared layers "
        "agree with the layer map and layer properties" if not problems else "; ".join(problems[:4]))

layouts = [read(path) for path in (arguments.before, arguments.after)]
if None in layouts:
    finish()
before, after = layouts
if before.dbu != after.dbu:
    verdict(False, "units", f"database units {before.dbu} and {after.dbu} differ")
    finish()

summaries = [summarize(layout) for layout in layouts]
print(f"read and summarized in {time.time() - start:.1f} s", flush=True)

unknown = sorted(layer for summary in summaries for layer in summary[2] if layer[0] not in LAYER_NAMES)
verdict(not unknown, "unknown layers", ", ".join(f"{layer[0]}/{layer[1]}" for layer in sorted(set(unknown)))
        or "none, every layer is in one of the lists")

# flat comparison of each compared layer
store = db.DeepShapeStore()
store.threads = arguments.threads
units = before.dbu * before.dbu
compared = sorted(set(summaries[0][1]) | set(summaries[1][1]))
compared = [layer for layer in compared if layer[0] in BASE_NUMBERS]
verdict(bool(compared), "compared layers", f"{len(compared)} layers outside the metal stack hold shapes")
for layer in compared:
    started = time.time()
    shapes, texts = zip(*(summary[1].get(layer, (0, 0)) for summary in summaries))
    line = f"shapes {shapes[0]} / {shapes[1]}" + (f", texts {texts[0]} / {texts[1]}" if any(texts) else "")
    if 0 in (shapes[0] + texts[0], shapes[1] + texts[1]):
        verdict(False, layer_name(layer), f"{line}, missing in {'before' if shapes[0] + texts[0] == 0 else 'after'}")
        continue
    same = summaries[0][0].get(layer) == summaries[1][0].get(layer)
    if same and not arguments.xor_all:
        verdict(True, layer_name(layer), f"{line}, xor 0 shapes 0.000 um2, same hierarchy")
        continue
    area = None if arguments.xor_all else window(layer)
    regions = [flat_region(layout, layer, area) for layout in layouts]
    difference = regions[0] ^ regions[1]
    line += f", xor {difference.count()} shapes {difference.area() * units:.3f} um2"
    line += " on the whole layer" if area is None else f" within {area.area() * units:.1f} um2"
    ok = difference.is_empty()
    if any(texts):
        first, second = (flat_texts(layout, layer, area) for layout in layouts)
        changed = sum(((first - second) + (second - first)).values())
        line += f", {changed} texts differ"
        ok = ok and changed == 0
    verdict(ok, layer_name(layer), f"{line} ({time.time() - started:.1f} s)")

print(f"compared {len(compared)} layers in {time.time() - start:.1f} s")
finish()
