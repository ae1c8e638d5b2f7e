import argparse
import re
import sys
from collections import Counter

from liberty import liberty_groups


def read_abstract(path, block):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(block)}\s*$(.*?)^END {re.escape(block)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no complete MACRO {block} in {path}")
    body = macro.group(1)
    abstract = {"outline": {}, "pins": {}, "obstructions": []}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        abstract["outline"][key] = found.group(1).split() if found else None
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if name in abstract["pins"]:
            raise ValueError(f"pin {name} stands twice in {path}")
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        abstract["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes("".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S))),
        }
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstructions:
        abstract["obstructions"] = shapes(obstructions.group(1))
    return abstract


# (layer, kind, coordinates) of every RECT and POLYGON, in the order of the file's layers
def shapes(text):
    found = []
    layer = None
    for statement in re.findall(r"[^;]+;", text):
        words = re.sub(r"\bMASK\s+\d+", "", statement.rstrip(";")).split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            found.append((layer, words[0], tuple(round(float(word), 4) for word in words[1:])))
    return sorted(found)


def read_model(path, block):
    cells = [child for child in liberty_groups(path) if child[0] == "cell" and child[1] == [block]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells named {block}")
    pins = {}

    # every arc counts, so a pin that loses one of two arcs of the same kind differs
    def add(name, attributes, children, inherited):
        arcs = sorted(" ".join(filter(None, (timing.get("related_pin", "-"), timing.get("timing_type", "combinational"),
                                             timing.get("timing_sense"))))
                      for kind, arguments, timing, members in children if kind == "timing")
        pins[name] = {
            "direction": attributes.get("direction", inherited.get("direction")),
            "clock": attributes.get("clock", "false"),
            "arcs": arcs,
        }

    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pin":
            add(arguments[0], attributes, children, {})
        elif kind == "bus":
            for member in children:
                if member[0] == "pin":
                    add(member[1][0], member[2], member[3], attributes)
    return pins


def differences(label, first, second, limit=3):
    lines = []
    for key in sorted(set(first) | set(second), key=str):
        if key not in first:
            lines.append(f"{label} {key}: only in the second")
        elif key not in second:
            lines.append(f"{label} {key}: only in the first")
        elif isinstance(first[key], list) and first[key] != second[key]:
            only_first = sorted((Counter(first[key]) - Counter(second[key])).elements())
            only_second = sorted((Counter(second[key]) - Counter(first[key])).elements())
            lines.append(f"{label} {key}: {only_first or 'nothing'} only in the first, "
                         f"{only_second or 'nothing'} only in the second")
        elif first[key] != second[key]:
            lines.append(f"{label} {key}: {first[key]} against {second[key]}")
    return len(lines), lines[:limit]


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--block", default="dap_projector")
parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
arguments = parser.parse_args()

failed = False


def verdict(ok, item, text, details=()):
    global failed
    print(f"{'ok  ' if ok else 'FAIL'}  {item:<10} {text}")
    for line in details:
        print(f"        {line}")
    failed = failed or not ok


# abstracts
try:
    first, second = (read_abstract(f"{folder}/{arguments.block}.lef", arguments.block)
                     for folder in (arguments.first, arguments.second))
except (OSError, ValueError) as problem:
    verdict(False, "lef", str(problem))
else:
    count, lines = differences("outline", first["outline"], second["outline"])
    verdict(count == 0, "outline", f"SIZE {' '.join(first['outline']['SIZE'] or ['missing'])}, "
            f"FOREIGN {' '.join(first['outline']['FOREIGN'] or ['missing'])}, "
            f"ORIGIN {' '.join(first['outline']['ORIGIN'] or ['0 0 (default)'])}"
            + (f", {count} differ" if count else ", equal"), lines)
    for part in ("direction", "use", "shapes"):
        count, lines = differences("pin", {name: pin[part] for name, pin in first["pins"].items()},
                                   {name: pin[part] for name, pin in second["pins"].items()})
        verdict(count == 0, "pins", f"{part} of {len(first['pins'])} and {len(second['pins'])} pins"
                + (f", {count} differ" if count else ", equal"), lines)
    equal = first["obstructions"] == second["obstructions"]
    verdict(equal, "obstruct", f"{len(first['obstructions'])} and {len(second['obstructions'])} obstruction shapes"
            + (", equal" if equal else ", differ"))

# timing models
for corner in arguments.corners:
    try:
        first, second = (read_model(f"{folder}/{arguments.block}_{corner}.lib", arguments.block)
                         for folder in (arguments.first, arguments.second))
    except (OSError, ValueError) as problem:
        verdict(False, "liberty", f"{corner}: {problem}")
        continue
    for part in ("direction", "clock", "arcs"):
        count, lines = differences("pin", {name: pin[part] for name, pin in first.items()},
                                   {name: pin[part] for name, pin in second.items()})
        arcs = (f" ({sum(len(pin['arcs']) for pin in first.values())} and "
                f"{sum(len(pin['arcs']) for pin in second.values())} arcs)" if part == "arcs" else "")
        verdict(count == 0, "liberty", f"{corner} {part} of {len(first)} and {len(second)} pins{arcs}"
                + (f", {count} differ" if count else ", equal"), lines)

print(f"views compare: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
