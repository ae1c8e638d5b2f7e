import argparse
import re
import sys

from spare_use import pin_directions, section, spare_use

MACRO_MASTER = re.compile(r"^\s*- \S+ RM_IHPSG13_\S+ ")
SPARE = re.compile(r"^\s*- spare_\d+_\S+ ")


def macros(lines):
    return [line.strip() for line in section(lines, "COMPONENTS") if MACRO_MASTER.match(line)]


def spares(lines):
    return [line.strip() for line in section(lines, "COMPONENTS") if SPARE.match(line)]


def parts(lines):
    return {
        "outline": [line for line in lines if line.startswith("DIEAREA")],
        "macros": macros(lines),
        "spares": spares(lines),
        "pins": section(lines, "PINS"),
        "grid": section(lines, "SPECIALNETS"),
    }


# --without PART leaves a part out, as an earlier release without spares needs. With --lef, the spares that
# the second layout takes beyond the first are listed, and --expect-taken names the ones that it must take
parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--without", action="append", default=[], metavar="PART")
parser.add_argument("--lef", help="cell LEF with the pin directions of the spare cells")
parser.add_argument("--expect-taken", metavar="FILE", help="names of the spares that the second layout takes, one a line")
arguments = parser.parse_args()
if arguments.expect_taken and not arguments.lef:
    sys.exit("same floorplan: --expect-taken needs --lef")

first_lines = open(arguments.first).read().splitlines()
second_lines = open(arguments.second).read().splitlines()
base = parts(first_lines)
other = parts(second_lines)
left_out = set(arguments.without)
unknown = left_out - set(base)
if unknown:
    sys.exit(f"same floorplan: no part {', '.join(sorted(unknown))}")
failed = False
for name in base:
    if name in left_out:
        print(f"-- {name}: left out")
        continue
    if not base[name]:
        print(f"FAIL {name}: nothing found in {arguments.first}")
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

if arguments.lef:
    directions = pin_directions(arguments.lef)
    try:
        before, after = (spare_use(lines, directions) for lines in (first_lines, second_lines))
    except ValueError as problem:
        sys.exit(f"same floorplan: {problem}")
    if not after:
        print(f"FAIL taken: no spare cell in {arguments.second}")
        failed = True
    taken_before = {name for name, spare in before.items() if spare["taken"]}
    taken_after = {name for name, spare in after.items() if spare["taken"]}
    print(f"spares taken: {len(taken_before)} of {len(before)} in the first, {len(taken_after)} of {len(after)} in the second")
    for name in sorted(taken_after - taken_before):
        print(f"  taken {name:<24} {after[name]['master']:<16} {'; '.join(after[name]['taken'])}")
    for name in sorted(taken_before - taken_after):
        print(f"  freed {name:<24} {before[name]['master']}")
    if arguments.expect_taken:
        expected = set(open(arguments.expect_taken).read().split())
        found = taken_after - taken_before
        if found == expected:
            print(f"ok taken: the {len(found)} spares taken are the {len(expected)} of {arguments.expect_taken}")
        else:
            failed = True
            print(f"FAIL taken: {len(found)} spares taken, {len(expected)} in {arguments.expect_taken}")
            for name in sorted(found - expected):
                print(f"  {name} taken, not listed")
            for name in sorted(expected - found):
                print(f"  {name} listed, not taken")
print("same floorplan: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
