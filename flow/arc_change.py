import argparse
import sys
from bisect import bisect_right

from liberty import liberty_groups

DELAYS = ("cell_rise", "cell_fall")
CONSTRAINTS = ("rise_constraint", "fall_constraint")
VARIABLES = {"input_net_transition": "slew", "total_output_net_capacitance": "load",
             "related_pin_transition": "related slew", "constrained_pin_transition": "slew"}


def numbers(text, where):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise ValueError(f"{where}: '{text}' is not a list of numbers")


def templates(groups):
    found = {}
    for kind, arguments, attributes, children in groups:
        if kind == "lu_table_template" and arguments:
            found[arguments[0]] = attributes
    return found


# one table as (variables, indices, values), with the values in a flat list, the last index running fastest
def read_table(kind, arguments, attributes, known, where):
    where = f"{where} {kind}"
    name = arguments[0] if arguments else None
    if name != "scalar" and name not in known:
        raise ValueError(f"{where}: template {name} not defined")
    template = known.get(name, {})
    variables, indices = [], []
    for number in (1, 2, 3):
        index = attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if index is None:
            break
        if not isinstance(index, list) or len(index) != 1:
            raise ValueError(f"{where}: index_{number} not understood")
        variables.append(template.get(f"variable_{number}", f"index_{number}"))
        indices.append(numbers(index[0], where))
    if len(indices) > 2:
        raise ValueError(f"{where}: tables of three variables are not compared")
    rows = attributes.get("values")
    if not isinstance(rows, list) or not rows:
        raise ValueError(f"{where}: no values")
    values = [value for row in rows for value in numbers(row, where)]
    if len(indices) == 2:
        shape_ok = len(rows) == len(indices[0]) and all(len(numbers(row, where)) == len(indices[1]) for row in rows)
    elif len(indices) == 1:
        shape_ok = len(rows) == 1 and len(values) == len(indices[0])
    else:
        shape_ok = len(values) == 1
    if not shape_ok:
        size = " by ".join(str(len(index)) for index in indices) or "1"
        raise ValueError(f"{where}: {len(values)} values in {len(rows)} rows for a table of {size}")
    if any(later <= earlier for index in indices for earlier, later in zip(index, index[1:])):
        raise ValueError(f"{where}: an index does not rise")
    return variables, indices, values


# every delay and constraint table of every pin of the block, by pin, then by arc as (related pin, type, sense,
# condition) with a count for arcs that repeat, then by table
def read_arcs(path, block):
    groups = liberty_groups(path)
    known = templates(groups)
    cells = [group for group in groups if group[0] == "cell" and group[1] == [block]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells named {block}")
    pins = {}

    def add(name, children):
        arcs = {}
        for kind, arguments, timing, members in children:
            if kind != "timing":
                continue
            condition = timing.get("when") or ("early" if timing.get("sdf_cond") else "")
            label = " ".join(filter(None, (timing.get("related_pin", "-"), timing.get("timing_type", "combinational"),
                                           timing.get("timing_sense"), condition)))
            repeat = sum(1 for key in arcs if key[0] == label)
            tables = {}
            for table_kind, table_arguments, table_attributes, table_children in members:
                if table_kind in DELAYS + CONSTRAINTS:
                    tables[table_kind] = read_table(table_kind, table_arguments, table_attributes, known,
                                                    f"{path}: {name} {label}")
            arcs[(label, repeat)] = tables
        if name in pins:
            raise ValueError(f"{path}: pin {name} stands twice")
        pins[name] = arcs

    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pin":
            add(arguments[0], children)
        elif kind == "bus":
            for member in children:
                if member[0] == "pin":
                    add(member[1][0], member[3])
    return pins


def interpolate(index, point):
    if len(index) == 1:
        return 0, 0, 0.0
    at = min(max(bisect_right(index, point) - 1, 0), len(index) - 2)
    return at, at + 1, (point - index[at]) / (index[at + 1] - index[at])


# the table's value at a point given by variable, read between its points by linear interpolation as a timer
# reads it. A variable that the table does not have leaves it unchanged
def lookup(table, point):
    variables, indices, values = table
    if not indices:
        return values[0]
    if len(indices) == 1:
        low, high, fraction = interpolate(indices[0], point[variables[0]])
        return values[low] + (values[high] - values[low]) * fraction
    width = len(indices[1])
    row_low, row_high, row_fraction = interpolate(indices[0], point[variables[0]])
    column_low, column_high, column_fraction = interpolate(indices[1], point[variables[1]])

    def row(at):
        first, second = values[at * width + column_low], values[at * width + column_high]
        return first + (second - first) * column_fraction

    return row(row_low) + (row(row_high) - row(row_low)) * row_fraction


# largest absolute change between two tables, as (change, point, earlier, later, same indices). Where the indices
# or variables differ, each variable takes the points of both tables that lie inside the range of every table that
# has it, so that neither table is extrapolated
def table_change(earlier, later):
    same = earlier[:2] == later[:2]
    variables = earlier[0] + [variable for variable in later[0] if variable not in earlier[0]]
    axes = []
    for variable in variables:
        ranges = [table[1][table[0].index(variable)] for table in (earlier, later) if variable in table[0]]
        low, high = max(index[0] for index in ranges), min(index[-1] for index in ranges)
        if low > high:
            raise ValueError(f"{variable} ranges " + " and ".join(f"{index[0]:g} to {index[-1]:g}" for index in ranges)
                             + " do not overlap")
        axes.append(sorted(value for value in set().union(*ranges) if low <= value <= high))
    grid = [{}]
    for variable, axis in zip(variables, axes):
        grid = [dict(point, **{variable: value}) for point in grid for value in axis]
    worst = None
    for point in grid:
        before, after = lookup(earlier, point), lookup(later, point)
        if worst is None or abs(after - before) > abs(worst[0]):
            worst = (after - before, point, before, after)
    return worst + (same,)


parser = argparse.ArgumentParser()
parser.add_argument("earlier", help="views folder of the earlier release")
parser.add_argument("later", help="views folder compared with it")
parser.add_argument("--block", default="dap_projector")
parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
parser.add_argument("--names", nargs=2, default=["this", "earlier"], metavar=("THIS", "EARLIER"),
                    help="column heads of the later and the earlier views")
arguments = parser.parse_args()

failed = False
summaries = []
for corner in arguments.corners:
    try:
        earlier, later = (read_arcs(f"{folder}/{arguments.block}_{corner}.lib", arguments.block)
                          for folder in (arguments.earlier, arguments.later))
    except (OSError, ValueError) as problem:
        print(f"FAIL  {corner} read: {problem}")
        failed = True
        continue

    faults = []
    rows = []
    tables = 0
    regridded = 0
    for pin in sorted(earlier.keys() | later.keys()):
        if pin not in later or pin not in earlier:
            faults.append(f"pin {pin} only in the {'earlier' if pin in earlier else 'later'} model")
    for pin, arcs in earlier.items():
        if pin not in later:
            continue
        worst = None
        for key in sorted(arcs.keys() | later[pin].keys()):
            label = key[0] + (f" ({key[1] + 1})" if key[1] else "")
            if key not in later[pin] or key not in arcs:
                faults.append(f"{pin} arc {label} only in the {'earlier' if key in arcs else 'later'} model")
                continue
            for kind in DELAYS + CONSTRAINTS:
                first, second = arcs[key].get(kind), later[pin][key].get(kind)
                if first is None and second is None:
                    continue
                if first is None or second is None:
                    faults.append(f"{pin} arc {label} {kind} only in the {'earlier' if first else 'later'} model")
                    continue
                try:
                    change = table_change(first, second)
                except ValueError as problem:
                    faults.append(f"{pin} arc {label} {kind}: {problem}")
                    continue
                tables += 1
                regridded += not change[4]
                if worst is None or abs(change[0]) > abs(worst[0][0]):
                    worst = (change, label, kind)
        if worst is None:
            rows.append([pin, "-", "no delay or constraint", "", "", "", ""])
            continue
        (change, point, before, after, same), label, kind = worst
        at = ", ".join(f"{VARIABLES.get(variable, variable)} {value:g}" for variable, value in point.items()) or "scalar"
        rows.append([pin, f"{change:+.4f}", label, kind + ("" if same else " *"), at, f"{before:.4f}", f"{after:.4f}"])

    print(f"\nlargest change of each port's arcs at {corner} (ns), {arguments.names[0]} against {arguments.names[1]}\n")
    head = ["Port", "Change", "Arc", "Table", "At", arguments.names[1], arguments.names[0]]
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    if regridded:
        print(f"\n* {regridded} of the tables have other indices or variables in the two models. They are compared at "
              "the points of both that lie inside the range of each, and read between points as a timer reads them.")

    measured = [row for row in rows if row[1] != "-"]
    largest = max(measured, key=lambda row: abs(float(row[1])), default=None)
    summaries.append(f"{corner}: {len(rows)} ports, {tables} tables, largest change "
                     + (f"{largest[1]} ns on {largest[0]} ({largest[2]}, {largest[3]})" if largest else "none"))
    for fault in faults:
        print(f"FAIL  {corner} arcs: {fault}")
    failed = failed or bool(faults)

print()
for summary in summaries:
    print(f"arc change {summary}")
print(f"arc change: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
