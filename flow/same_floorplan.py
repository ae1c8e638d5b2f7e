import re
import sys

MACRO_MASTER = re.compile(r"^\s*- \S+ RM_IHPSG13_\S+ ")
SPARE = re.compile(r"^\s*- spare_\d+_\S+ ")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return []
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start:end + 1]


def macros(lines):
    return [line.strip() for line in section(lines, "COMPONENTS") if MACRO_MASTER.match(line)]


def spares(lines):
    return [line.strip() for line in section(lines, "COMPONENTS") if SPARE.match(line)]


def parts(path):
    lines = open(path).read().splitlines()
    return {
        "outline": [line for line in lines if line.startswith("DIEAREA")],
        "macros": macros(lines),
        "spares": spares(lines),
        "pins": section(lines, "PINS"),
        "grid": section(lines, "SPECIALNETS"),
    }


# --without PART leaves a part out, as an earlier release without spares needs
arguments = sys.argv[1:]
left_out = set()
while "--without" in arguments:
    at = arguments.index("--without")
    left_out.add(arguments[at + 1])
    del arguments[at:at + 2]
if len(arguments) != 2:
    sys.exit("usage: same_floorplan.py [--without PART] FIRST.def SECOND.def")
base = parts(arguments[0])
other = parts(arguments[1])
unknown = left_out - set(base)
if unknown:
    sys.exit(f"same floorplan: no part {', '.join(sorted(unknown))}")
failed = False
for name in base:
    if name in left_out:
        print(f"-- {name}: left out")
        continue
    if not base[name]:
        print(f"FAIL {name}: nothing found in {arguments[0]}")
        failed = True
        continue
    differ = [pair for pair in zip(base[name], other[name]) if pair[0] != pair[1]]
    if differ or len(base[name]) != len(other[name]):
        failed = True
        print(f"FAIL {name}: {len(base[name])} and {len(other[name])} lines, {len(differ)} differ")
        for first, second in differ[:3]:
            print(f"  {first.strip()}\n  {second.strip()}")
    else:
        print(f"ok {name}: {len(base[name])} lines equal")
print("same floorplan: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
