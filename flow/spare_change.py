import argparse
import re
import sys

from spare_use import SPARE_NAME, pin_directions, section, spare_use

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


# master and place of every spare and tie cell of the spare clusters
def spare_places(lines, path):
    for name in ("COMPONENTS", "NETS"):
        if not any(line.startswith(f"END {name}") for line in lines):
            raise ValueError(f"{path}: no complete {name} section")
    places = {}
    for line in section(lines, "COMPONENTS"):
        if line.strip().startswith("- ") and SPARE_NAME.match(line.split()[1]):
            found = PLACED.match(line)
            if not found:
                raise ValueError(f"{path}: spare not placed on one line: {line.strip()}")
            places[found.group(1)] = (found.group(2), found.group(3), found.group(4), found.group(5))
    if not places:
        raise ValueError(f"{path}: no spare cell")
    return places


def table(head, rows):
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


parser = argparse.ArgumentParser()
parser.add_argument("earlier", help="final DEF of the earlier release")
parser.add_argument("later", help="final DEF compared with it")
parser.add_argument("--lef", required=True, help="cell LEF with the pin directions of the spare cells")
parser.add_argument("--names", nargs=2, default=["this", "earlier"], metavar=("THIS", "EARLIER"),
                    help="names of the later and the earlier layout")
arguments = parser.parse_args()
this_name, earlier_name = arguments.names

try:
    directions = pin_directions(arguments.lef)
    places, uses = [], []
    for path in (arguments.earlier, arguments.later):
        lines = open(path).read().splitlines()
        places.append(spare_places(lines, path))
        uses.append(spare_use(lines, directions))
except (OSError, ValueError) as problem:
    print(f"FAIL  read: {problem}")
    print("spare change: FAIL")
    sys.exit(1)
before, after = places
used_before, used_after = uses

# every spare is compared by name, since the clusters keep their names from one netlist to the next
rows = []
moved = []
for kind in ("spare cells", "tie cells"):
    names = {name for name in before.keys() | after.keys() if (name in used_before or name in used_after) == (kind == "spare cells")}
    counts = dict.fromkeys(("same", "moved", "master", "earlier", "later"), 0)
    for name in names:
        if name not in after:
            counts["earlier"] += 1
        elif name not in before:
            counts["later"] += 1
        elif before[name][0] != after[name][0]:
            counts["master"] += 1
        elif before[name] != after[name]:
            counts["moved"] += 1
            moved.append(name)
        else:
            counts["same"] += 1
    rows.append([kind, str(sum(name in before for name in names)), str(sum(name in after for name in names)),
                 str(counts["same"]), str(counts["moved"]), str(counts["master"]), str(counts["earlier"]), str(counts["later"])])

print(f"spare places of {arguments.later} ({this_name})")
print(f"against {arguments.earlier} ({earlier_name})\n")
table(["Cells", earlier_name, this_name, "Same place and master", "Moved", "Other master", f"Only in {earlier_name}",
       f"Only in {this_name}"], rows)
for name in sorted(moved)[:5]:
    master, x, y, orientation = before[name]
    print(f"  moved {name:<24} {master:<16} ({x} {y}) {orientation} to ({after[name][1]} {after[name][2]}) {after[name][3]}")
if len(moved) > 5:
    print(f"  and {len(moved) - 5} more moved")

# the spares that the earlier layout takes, and what each is in the later one
taken_before = sorted(name for name, spare in used_before.items() if spare["taken"])
taken_after = sorted(name for name, spare in used_after.items() if spare["taken"])
print(f"\nspares taken: {len(taken_before)} of {len(used_before)} in {earlier_name}, "
      f"{len(taken_after)} of {len(used_after)} in {this_name}\n")
rows = []
for name in sorted(set(taken_before) | set(taken_after)):
    if name not in used_after:
        state = "absent"
    elif used_after[name]["taken"]:
        state = "taken: " + "; ".join(used_after[name]["taken"][:2])
    else:
        state = "free"
    if name in before and name in after:
        place = "same" if before[name] == after[name] else "moved" if before[name][0] == after[name][0] else "other master"
    else:
        place = "-"
    earlier_state = ("taken: " + "; ".join(used_before[name]["taken"][:2])) if name in taken_before else \
        "free" if name in used_before else "absent"
    rows.append([name, (before.get(name) or after[name])[0], earlier_state, state, place])
if rows:
    table(["Spare", "Master", earlier_name, this_name, "Place"], rows)
freed = [name for name in taken_before if name in used_after and not used_after[name]["taken"]]
still = [name for name in taken_before if name in used_after and used_after[name]["taken"]]
print(f"\nof the {len(taken_before)} spares taken in {earlier_name}, {len(freed)} are free in {this_name}, "
      f"{len(still)} are taken and {len(taken_before) - len(freed) - len(still)} are absent, and "
      f"{len(set(taken_after) - set(taken_before))} more are taken in {this_name}")
print("spare change: done")
