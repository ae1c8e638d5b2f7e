import argparse
import collections
import json
import re
import sys

SRAMS = [
    ("image SRAM", re.compile(r"u_image\[\d+\]\.u_sram\.")),
    ("matrix SRAM", re.compile(r"u_matrix\[\d+\]\.")),
    ("calibration SRAM", re.compile(r"u_cal\.")),
    ("last-time SRAM", re.compile(r"u_last\.")),
]
SRAM_CELL = re.compile(r"RM_IHPSG13_")
REGISTER = re.compile(r"sg13g2_s?df\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DELAY = re.compile(r"sg13g2_dlygate4sd\d_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FILL = re.compile(r"sg13g2_(antennanp|fill_\d+|decap_\d+)$")
LOGIC = re.compile(r"sg13g2_((n?and|n?or|xn?or)\d+b?|[ao]\d+[ao]?i?|mux\d|ebufn|einvn)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bdho][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])")

# spare cells for metal-only fixes, with their tie cells and clocked flops, form a group of their own
SPARE = re.compile(r"spare_\d+_")

# filler cells are physical only, so the netlist never holds them
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill_\d+|decap_\d+)$")


def fail(message):
    sys.exit(f"power_groups: {message}")


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    words, position = [], 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            break
        words.append(match.group(1).lstrip("\\"))
        position = match.end()
    if text[position:].strip():
        fail(f"{path}: line {text.count(chr(10), 0, position) + 1} not understood")
    return words


def read_netlist(path):
    words = tokens(path)
    try:
        return parse(words, path)
    except (IndexError, ValueError):
        fail(f"{path}: statements not understood")


def parse(words, path):
    if words[-1:] != ["endmodule"]:
        fail(f"{path}: does not end in endmodule, the file is truncated")
    if words[0] != "module":
        fail(f"{path}: no module")
    at = words.index(";") + 1
    ports, inputs, instances = set(), set(), {}

    def expect(word, where):
        nonlocal at
        if words[at] != word:
            fail(f"{path}: {where}: {word} expected, {words[at]} found")
        at += 1

    def net():
        nonlocal at
        name = words[at]
        at += 1
        if words[at] == "[":
            name += f"[{words[at + 1]}]"
            at += 2
            expect("]", f"net {name}")
        return name

    while words[at] != "endmodule":
        keyword = words[at]
        at += 1
        if keyword in ("input", "output", "inout", "wire"):
            if words[at] == "[":
                at = words.index("]", at) + 1
            names = [words[at]]
            at += 1
            while words[at] == ",":
                names.append(words[at + 1])
                at += 2
            expect(";", f"{keyword} {names[0]}")
            if keyword != "wire":
                ports.update(names)
            if keyword == "input":
                inputs.update(names)
            continue

        name = words[at]
        at += 1
        expect("(", f"instance {name}")
        pins = {}
        while words[at] != ")":
            expect(".", f"instance {name}")
            pin = words[at]
            at += 1
            expect("(", f"instance {name} pin {pin}")
            if words[at] == "{":
                at += 1
                pins[pin] = [net()]
                while words[at] == ",":
                    at += 1
                    pins[pin].append(net())
                expect("}", f"instance {name} pin {pin}")
            elif words[at] != ")":
                pins[pin] = net()
            expect(")", f"instance {name} pin {pin}")
            if words[at] == ",":
                at += 1
        at += 1
        expect(";", f"instance {name}")
        if name in instances:
            fail(f"{path}: instance {name} given twice")
        instances[name] = (keyword, pins)
    return instances, ports, inputs


def read_power(path):
    rows = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if lines[-1] != "":
        fail(f"{path}: last line is not ended, the file is truncated")
    header = "instance cell internal_w switching_w leakage_w total_w".split()
    if lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{path}:{number}: line not understood")
        if abs(internal + switching + leakage - total) > 1e-6 * (abs(internal) + abs(switching) + abs(leakage)) + 1e-18:
            fail(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} given twice")
        rows[fields[0]] = (fields[1], total * 1e3)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_total(path):
    try:
        return float(json.load(open(path))["figures"]["power_mw"])
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no figure power_mw")


def clock_network(instances, inputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and isinstance(net, str):
                drivers[net] = (name, cell, pin)

    tree, gated = set(), {}
    for name, (cell, pins) in instances.items():
        # a spare flop's clock is tied until a metal-only change takes it
        if SPARE.match(name):
            continue
        if REGISTER.match(cell) or CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        elif SRAM_CELL.match(cell):
            net = pins.get("A_CLK")
        elif LATCH.match(cell):
            net = pins.get("GATE")
        else:
            continue
        if not isinstance(net, str):
            fail(f"netlist: clock pin of {name} is not connected")
        behind_gate, seen = False, set()
        while net not in inputs:
            if net in seen:
                fail(f"netlist: clock of {name} runs in a loop through net {net}")
            seen.add(net)
            if net not in drivers:
                fail(f"netlist: clock of {name} has no driver on net {net}")
            driver, driver_cell, _ = drivers[net]
            if BUFFER.match(driver_cell) or INVERTER.match(driver_cell) or DELAY.match(driver_cell):
                tree.add(driver)
                net = instances[driver][1].get("A")
            elif CLOCK_GATE.match(driver_cell):
                behind_gate = True
                net = instances[driver][1].get("CLK")
            else:
                fail(f"netlist: clock of {name} comes from {driver} ({driver_cell}), not a clock port or gate")
        gated[name] = behind_gate
    return tree, gated


def unit(name):
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0]) if "." in name else "top level"


def group(name, cell, pins, ports, tree, gated):
    if SPARE.match(name):
        return "spare cells"
    if SRAM_CELL.match(cell):
        for label, pattern in SRAMS:
            if pattern.match(name):
                return label
        fail(f"SRAM {name} belongs to no table")
    if REGISTER.match(cell):
        return f"registers {unit(name)}, {'gated' if gated[name] else 'ungated'}"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if LATCH.match(cell):
        return f"latches {unit(name)}"
    # the delay cells that set a tree's insertion delay count with the tree, not with hold repair
    if name in tree:
        return "clock tree cells"
    if DELAY.match(cell):
        return "hold delay cells"
    if BUFFER.match(cell):
        nets = (pins.get("A"), pins.get("X"))
        if any(isinstance(net, str) and net.split("[")[0] in ports for net in nets):
            return "port buffers"
        return "repair buffers"
    if TIE.match(cell):
        return "tie cells"
    if FILL.match(cell):
        return "antenna and fill cells"
    if LOGIC.match(cell) or INVERTER.match(cell):
        return "other logic"
    fail(f"cell {name} ({cell}) fits no group")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("signoff", help="sign-off folder that holds report.json and power/instances.tsv")
    args = parser.parse_args()

    instances, ports, inputs = read_netlist(args.netlist)
    rows = read_power(f"{args.signoff}/power/instances.tsv")
    total = read_total(f"{args.signoff}/report.json")

    missing = sorted(set(instances) - set(rows))
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power, first {missing[0]}")
    extra = sorted(name for name, (cell, _) in rows.items() if name not in instances and not PHYSICAL_ONLY.match(cell))
    if extra:
        fail(f"{len(extra)} power rows are no instance of the netlist, first {extra[0]}")
    for name, (cell, _) in instances.items():
        if rows[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist and {rows[name][0]} in the power rows")

    tree, gated = clock_network(instances, inputs)
    sums = collections.defaultdict(float)
    counts = collections.Counter()
    for name, (cell, power) in rows.items():
        pins = instances[name][1] if name in instances else {}
        label = group(name, cell, pins, ports, tree, gated)
        sums[label] += power
        counts[label] += 1

    row_total = sum(power for _, power in rows.values())
    if abs(sum(sums.values()) - row_total) > 0.01 or abs(row_total - total) > 0.01:
        fail(f"groups add up to {sum(sums.values()):.3f} mW, the rows to {row_total:.3f} mW, "
             f"the report to {total:.3f} mW")
    if sum(counts.values()) != len(rows):
        fail(f"groups hold {sum(counts.values())} instances, the rows {len(rows)}")

    units = sorted({unit(name) for name, (cell, _) in rows.items() if REGISTER.match(cell) and not SPARE.match(name)},
                   key=lambda name: (name == "top level", name))
    order = [label for label, _ in SRAMS]
    order += [f"registers {name}, {kind}" for name in units for kind in ("gated", "ungated")]
    order += sorted(label for label in counts if label.startswith("latches "))
    order += ["clock tree cells", "clock gates", "hold delay cells", "port buffers", "repair buffers",
              "tie cells", "antenna and fill cells", "other logic", "spare cells"]
    if set(counts) - set(order):
        fail(f"groups {', '.join(sorted(set(counts) - set(order)))} have no row")
    width = max(len(label) for label in order + ["total"])
    rule = f"{'=' * width}  =========  ==========  ==========="
    print(rule)
    print(f"{'group':{width}}  {'instances':>9}  {'power (mW)':>10}  {'mean (uW)':>11}")
    print(rule)
    for label in order + ["total"]:
        count = counts[label] if label != "total" else len(rows)
        power = sums[label] if label != "total" else row_total
        mean = f"{power / count * 1e3:11.3f}" if count else f"{'':11}"
        print(f"{label:{width}}  {count:9d}  {power:10.3f}  {mean}")
    print(rule)


main()
