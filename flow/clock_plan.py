#!/usr/bin/env python3
"""Judge a layout's clock arrivals against the memory clock plan and the port register window
(doc/plan.rst, "Clock tree").

Reads the lists that flow/clock_plan.tcl writes at the slow and at the fast corner, prints each
macro's clock arrival and lead over the registers' mean arrival of clk_core, the spread of the
leads, and each port register's arrival against the mean of its clock, and exits 1 when any figure
lies outside the plan's windows, or when a list is missing, incomplete or not understood.
"""
import argparse
import re
import sys

CORNERS = ("slow", "fast")
GROUPS = ("image", "table", "last")


class PlanError(Exception):
    pass


def read_list(path):
    means, memories, ports = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PlanError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "mean" and len(fields) == 4:
                means[fields[1]] = float(fields[3])
            elif fields[0] == "memory" and len(fields) == 4 and fields[2] in GROUPS:
                memories[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2], fields[3], float(fields[4]))
            else:
                raise ValueError
        except ValueError:
            raise PlanError(f"{path}:{number}: line not understood: {line}")
    for name, found in (("register mean", means), ("memory", memories), ("port register", ports)):
        if not found:
            raise PlanError(f"{path}: no {name} listed")
    if "clk_core" not in means:
        raise PlanError(f"{path}: no mean arrival of clk_core")
    for cell, (clock, _, _) in ports.items():
        if clock not in means:
            raise PlanError(f"{path}: port register {cell} on {clock}, whose mean is not listed")
    return means, memories, ports


def read_din_hold(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PlanError(f"{path}: {error.strerror}")
    pattern = re.compile(r"sram input hold before repair: (\S+) pins=(\d+) worst=([-+][0-9.]+) median=([-+][0-9.]+)$")
    for number, line in enumerate(lines, 1):
        if line.startswith("sram input hold before repair:"):
            match = pattern.match(line)
            if not match:
                raise PlanError(f"{path}:{number}: line not understood: {line}")
            # the router's timer escapes the brackets of instance names
            found[match.group(1).replace("\\", "")] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
    if not found:
        raise PlanError(f"{path}: no hold of A_DIN before repair")
    return found


def window(text):
    low, high = (float(value) for value in text.split(":"))
    if low > high:
        raise argparse.ArgumentTypeError(f"window {text} is empty")
    return low, high


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="list of flow/clock_plan.tcl at the slow corner")
    parser.add_argument("--fast", required=True, help="list of flow/clock_plan.tcl at the fast corner")
    for group in GROUPS:
        for corner in CORNERS:
            parser.add_argument(f"--{group}-lead-{corner}", type=window, required=True, metavar="MIN:MAX",
                                help=f"window of the {group} macros' lead over the registers' mean arrival")
    parser.add_argument("--memory-spread", type=float, required=True, help="largest spread of a group's leads, ns")
    for way in ("in", "out"):
        for corner in CORNERS:
            parser.add_argument(f"--port-{way}-{corner}", type=window, required=True, metavar="MIN:MAX",
                                help=f"window of registers that {'take an input' if way == 'in' else 'drive an output'}")
    parser.add_argument("--din-hold", required=True, metavar="LOG",
                        help="log of the first repair after routing, with the hold of A_DIN before it")
    parser.add_argument("--din-hold-min", type=float, required=True, help="least hold slack of A_DIN, ns")
    parser.add_argument("--name", default="layout")
    args = parser.parse_args()

    try:
        lists = {corner: read_list(getattr(args, corner)) for corner in CORNERS}
        din_hold = read_din_hold(args.din_hold)
    except PlanError as error:
        print(f"clock plan: {error}", file=sys.stderr)
        return 1
    failures = []
    for corner in CORNERS[1:]:
        for index, kind in ((1, "memories"), (2, "port registers")):
            if set(lists[corner][index]) != set(lists[CORNERS[0]][index]):
                failures.append(f"the {kind} listed at the {corner} corner differ from those at the slow corner")

    print(f"Memory clock of {args.name}: arrival and lead over the registers' mean arrival of clk_core, ns")
    print()
    print(f"{'Macro':32} {'group':6} {'slow':>7} {'lead':>7} {'fast':>7} {'lead':>7}")
    leads = {(group, corner): [] for group in GROUPS for corner in CORNERS}
    for cell in sorted(lists["slow"][1]):
        group = lists["slow"][1][cell][0]
        row = f"{cell:32} {group:6}"
        for corner in CORNERS:
            means, memories, _ = lists[corner]
            if cell not in memories or memories[cell][0] != group:
                failures.append(f"{cell} is not listed in group {group} at the {corner} corner")
                continue
            lead = means["clk_core"] - memories[cell][1]
            leads[(group, corner)].append(lead)
            low, high = getattr(args, f"{group}_lead_{corner}")
            mark = "" if low <= lead <= high else " *"
            if mark:
                failures.append(f"{cell} leads by {lead:.3f} ns at the {corner} corner, outside {low:.2f} to {high:.2f} ns")
            row += f" {memories[cell][1]:7.3f} {lead:7.3f}{mark}"
        print(row)
    for group in GROUPS:
        for corner in CORNERS:
            values = leads[(group, corner)]
            if not values:
                failures.append(f"no {group} macro is listed at the {corner} corner")
                continue
            spread = max(values) - min(values)
            low, high = getattr(args, f"{group}_lead_{corner}")
            print(f"{group} macros, {corner}: registers' mean {lists[corner][0]['clk_core']:.3f} ns, lead from "
                  f"{min(values):.3f} to {max(values):.3f} ns, spread {spread:.3f} ns "
                  f"(window {low:.2f} to {high:.2f}, spread at most {args.memory_spread:.3f})")
            if spread > args.memory_spread:
                failures.append(f"the {group} macros' leads spread over {spread:.3f} ns at the {corner} corner, "
                                f"more than {args.memory_spread:.3f} ns")

    print()
    print(f"Hold of A_DIN at the fast corner before the first repair after routing, ns (at least {args.din_hold_min:+.3f})")
    print()
    print(f"{'Macro':32} {'pins':>5} {'worst':>8} {'median':>8}")
    if set(din_hold) != set(lists["slow"][1]):
        failures.append(f"the hold of A_DIN is listed for {len(din_hold)} macros, not for the {len(lists['slow'][1])} memories")
    for cell in sorted(din_hold):
        pins, worst, median = din_hold[cell]
        mark = "" if worst >= args.din_hold_min else " *"
        if mark:
            failures.append(f"{cell}: A_DIN hold {worst:+.3f} ns before repair, below {args.din_hold_min:+.3f} ns")
        print(f"{cell:32} {pins:5} {worst:+8.3f} {median:+8.3f}{mark}")

    print()
    print(f"Port registers of {args.name}: arrival against the mean arrival of their clock, ns")
    print()
    print(f"{'Group':44} {'way':6} {'count':>5} {'slow':>15} {'fast':>15}")
    groups = {}
    for cell, (clock, way, _) in lists["slow"][2].items():
        unit = cell.split(".")[0] if "." in cell else cell
        groups.setdefault((unit, clock, way), []).append(cell)
    worst = {}
    for key in sorted(groups):
        unit, clock, way = key
        row = f"{unit + ' (' + clock + ')':44} {way:6} {len(groups[key]):5}"
        for corner in CORNERS:
            means, _, ports = lists[corner]
            offsets = [ports[cell][2] - means[clock] for cell in groups[key] if cell in ports]
            low, high = -1e9, 1e9
            for part in way.split("+"):
                part_low, part_high = getattr(args, f"port_{part}_{corner}")
                low, high = max(low, part_low), min(high, part_high)
            bad = [cell for cell in groups[key] if cell in ports
                   and not low <= ports[cell][2] - means[clock] <= high]
            for cell in bad:
                failures.append(f"{cell} ({way}) arrives {ports[cell][2] - means[clock]:+.3f} ns from the mean of "
                                f"{clock} at the {corner} corner, outside {low:+.2f} to {high:+.2f} ns")
            row += f" {min(offsets):+7.3f}:{max(offsets):+.3f}" + ("*" if bad else " ")
            for offset in offsets:
                worst.setdefault(corner, [0.0, 0.0])
                worst[corner] = [min(worst[corner][0], offset), max(worst[corner][1], offset)]
        print(row)
    for corner in CORNERS:
        print(f"{corner}: port registers from {worst[corner][0]:+.3f} to {worst[corner][1]:+.3f} ns; windows: "
              f"in {getattr(args, 'port_in_' + corner)[0]:+.2f} to {getattr(args, 'port_in_' + corner)[1]:+.2f}, "
              f"out {getattr(args, 'port_out_' + corner)[0]:+.2f} to {getattr(args, 'port_out_' + corner)[1]:+.2f}")

    print()
    if failures:
        for failure in failures:
            print(f"clock plan: {failure}")
        print(f"clock plan of {args.name}: FAILED, {len(failures)} figures outside the plan")
        return 1
    print(f"clock plan of {args.name}: every macro and port register within the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
