import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATERS = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")


def fail(message):
    sys.exit(f"eco netlist: {message}")


def read(path):
    text = open(path).read()
    instances = {}
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, (found.start(1), found.end()))
    nets = set(WIRE.findall(text))
    if not instances or not nets:
        fail(f"{path} holds no instance or no net")
    return text, instances, nets


def drivers(instances):
    found = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                found[net] = (name, pin)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="routed netlist before the change")
    parser.add_argument("after", help="routed netlist after the change")
    parser.add_argument("placed", help="placed netlist of the same layout")
    parser.add_argument("out", help="the placed netlist with the change's connections")
    args = parser.parse_args()

    _, before, before_nets = read(args.before)
    _, after, after_nets = read(args.after)
    placed_text, placed, placed_nets = read(args.placed)

    if set(before) != set(after):
        fail(f"the change adds or removes instances: {sorted(set(before) ^ set(after))[:5]}")
    changed = {}
    for name, (cell, pins, _) in after.items():
        if cell != before[name][0]:
            fail(f"{name} changed from {before[name][0]} to {cell}")
        moved = {pin: net for pin, net in pins.items() if before[name][1].get(pin) != net}
        if moved:
            changed[name] = moved
    if not changed:
        fail("the two routed netlists have the same connections")

    after_drivers = drivers(after)
    new_nets = after_nets - before_nets

    # a net of the routed netlist is found in the placed one through its driver, across the repeaters that
    # the tree, repair and routing stages added after placement
    def placed_net(net, depth=0):
        if net in new_nets:
            if net in placed_nets:
                fail(f"new net {net} already exists in {args.placed}")
            return net
        if net in placed_nets and net not in after_drivers:
            return net
        if net not in after_drivers:
            fail(f"net {net} has no driver in {args.after}")
        name, pin = after_drivers[net]
        if name in placed and pin in placed[name][1]:
            return placed[name][1][pin]
        cell, pins, _ = after[name]
        if depth > 20 or not REPEATERS.match(cell) or "A" not in pins:
            fail(f"net {net} is driven by {name} ({cell}), which the placed netlist lacks and which is no repeater")
        return placed_net(pins["A"], depth + 1)

    edits = []
    for name, moved in sorted(changed.items()):
        if name not in placed:
            fail(f"{name} is not in {args.placed}")
        cell, pins, span = placed[name]
        pins = dict(pins)
        for pin, net in moved.items():
            pins[pin] = placed_net(net)
            print(f"eco netlist: {name}/{pin} -> {pins[pin]} (routed {net})")
        body = ",\n    ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in pins.items())
        edits.append((span, f"{cell} {name}{' ' if name.startswith(chr(92)) else ''} ({body});"))

    text = placed_text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    declared = sorted(new_nets)
    head, rest = text.split(");", 1)
    text = head + ");\n" + "".join(f" wire {net};\n" for net in declared) + rest
    open(args.out, "w").write(text)
    print(f"eco netlist: {len(changed)} instances changed, {len(declared)} new nets, written to {args.out}")


main()
