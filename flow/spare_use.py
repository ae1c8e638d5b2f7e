import re

SPARE_NAME = re.compile(r"spare_\d+_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return []
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start:end + 1]


# signal pins and their directions of every cell in a LEF
def pin_directions(lef_path):
    masters = {}
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(lef_path).read(), re.M | re.S):
        pins = {}
        for pin, text in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", text)
            use = re.search(r"USE (\w+)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            pins[pin] = direction.group(1) if direction else "INPUT"
        masters[name] = pins
    return masters


def components(lines):
    found = {}
    for line in section(lines, "COMPONENTS"):
        match = COMPONENT.match(line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


# the pins of every net, read up to the first option of the net, where the wiring begins
def net_pins(lines):
    nets = {}
    pins = None
    for line in section(lines, "NETS")[1:-1]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            pins = nets.setdefault(name, [])
            text = text[2 + len(name):]
        elif pins is None:
            continue
        end = min([at for at in (text.find("+"), text.find(";")) if at >= 0], default=len(text))
        pins.extend(CONNECTION.findall(text[:end]))
        if end < len(text):
            pins = None
    return nets


# A spare is taken when an input has left its tie net or its output drives a net. Tie cells, which have
# outputs only, belong to the clusters but are never taken themselves
def spare_use(lines, directions):
    masters = components(lines)
    unknown = sorted({master for name, master in masters.items() if SPARE_NAME.match(name) and master not in directions})
    if unknown:
        raise ValueError(f"no LEF view of {', '.join(unknown)}")
    ties = {name for name, master in masters.items()
            if directions.get(master) and all(direction == "OUTPUT" for direction in directions[master].values())}
    nets = net_pins(lines)
    tie_nets = {net for net, pins in nets.items() if any(instance in ties for instance, pin in pins)}
    on_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            on_net[(instance, pin)] = net
    spares = {}
    for name, master in masters.items():
        if not SPARE_NAME.match(name) or name in ties:
            continue
        reasons = []
        for pin, direction in sorted(directions[master].items()):
            net = on_net.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    reasons.append(f"{pin} drives {net}")
            elif net is None:
                reasons.append(f"{pin} open")
            elif net not in tie_nets:
                reasons.append(f"{pin} on {net}")
        spares[name] = {"master": master, "taken": reasons}
    return spares
