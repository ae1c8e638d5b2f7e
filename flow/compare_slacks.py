import argparse
import fnmatch
import sys
from pathlib import Path

# equal to the digits that the tables hold
TOLERANCE_NS = 1e-6
INTERFACES = [("link*", "event links"), ("pos_*", "scan position"), ("drain_*", "drain stream"),
              ("axil_*", "control bus"), ("rst_*", "resets"), ("*", "other")]

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="port slacks with the block's own constraints")
parser.add_argument("copy", help="port slacks with the hand-off constraints")
parser.add_argument("--name", required=True)
arguments = parser.parse_args()


def read(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        port, direction, setup, hold = line.split("\t")
        table[port] = (direction, setup, hold)
    if not table:
        sys.exit(f"compare slacks {arguments.name}: {path} holds no port")
    return table


def interface(port):
    return next(label for pattern, label in INTERFACES if fnmatch.fnmatchcase(port, pattern))


def worst(values):
    numbers = [float(value) for value in values if value != "none"]
    return f"{min(numbers):+.3f}" if numbers else "none"


reference = read(arguments.reference)
copy = read(arguments.copy)
failures = 0
missing = sorted(set(reference) ^ set(copy))
if missing:
    failures += 1
    print(f"FAIL  ports      {len(missing)} ports timed in only one of the two, such as {', '.join(missing[:3])}")
else:
    print(f"ok    ports      the same {len(reference)} ports are timed in both")

differ = []
for port in sorted(set(reference) & set(copy)):
    for side, first, second in zip(("setup", "hold"), reference[port][1:], copy[port][1:]):
        if "none" in (first, second):
            if first != second:
                differ.append(f"{port} {side} {first} against {second}")
        elif abs(float(first) - float(second)) > TOLERANCE_NS:
            differ.append(f"{port} {side} {float(first):.6f} against {float(second):.6f} ns")
if differ:
    failures += 1
    print(f"FAIL  slack      {len(differ)} port slacks differ, such as {'; '.join(differ[:3])}")
else:
    print("ok    slack      every port's setup and hold slack is equal")

# worst slack of each interface and direction, in both
groups = {}
for port, (direction, setup, hold) in reference.items():
    groups.setdefault((interface(port), direction), []).append(port)
for (label, direction), ports in sorted(groups.items()):
    row = []
    for table in (reference, copy):
        present = [port for port in ports if port in table]
        row.append(f"setup {worst(table[port][1] for port in present)} hold {worst(table[port][2] for port in present)}")
    print(f"      {label + ', ' + direction:22} {len(ports):4} ports  block: {row[0]}  hand-off: {row[1]}")

print(f"constraints compare {arguments.name}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
