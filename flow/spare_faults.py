import re
import sys
from pathlib import Path

# copies of a placed DEF that the floorplan check must fail: one spare moved off its cluster, one spare
# input tied from another cluster, the bus reset with no load in u_regs, a decode register moved away from
# its cluster, and the port reset's latch missing
source, folder = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

component = re.compile(r"^(\s*- spare_00_inv_1_0 \S+ \+ \S+ \( )(\d+)( \d+ \))", re.M)
moved, count = component.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 300000}{m.group(3)}", text)
if count != 1:
    sys.exit("spare faults: spare_00_inv_1_0 is not placed in " + str(source))
(folder / "spare_moved.def").write_text(moved)

load = "( spare_00_inv_1_0 A ) "
own = re.compile(r"^(\s*- spare_00_low_0 \( spare_00_tie_low_0 L_LO \) .*)$", re.M)
other = re.compile(r"^(\s*- spare_01_low_0 \( spare_01_tie_low_0 L_LO \) )", re.M)
line = own.search(text)
if line is None or load not in line.group(1) or other.search(text) is None:
    sys.exit("spare faults: the tie nets of clusters 0 and 1 are not as planned in " + str(source))
retied = text[:line.start(1)] + line.group(1).replace(load, "", 1) + text[line.end(1):]
retied = other.sub(lambda m: m.group(1) + load, retied, count=1)
(folder / "spare_retied.def").write_text(retied)

# nets and masters, to follow the bus reset through its buffers
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
nets = {}
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
    nets[match.group(1)] = (match.start(2) + section.start(1), match.end(2) + section.start(1),
                            re.findall(r"\( (\S+) (\S+) \)", match.group(2)))
masters = dict(re.findall(r"^\s*- (\S+) (sg13g2_\S+) ", text, re.M))
net_of = {}
for name, (_, _, pins) in nets.items():
    for pin in pins:
        net_of[pin] = name

def repeated(net):
    found = [net]
    for name in found:
        for inst, pin in nets[name][2]:
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", masters.get(inst, "")):
                output = net_of.get((inst, "Y" if "_inv_" in masters[inst] else "X"))
                if output and output not in found:
                    found.append(output)
    return found

stage = net_of.get(("u_reset_bus.stage2$_DFF_P_", "Q"))
multiplexers = [inst for name in repeated(stage) for inst, pin in nets[name][2] if pin == "A0"] if stage else []
if len(multiplexers) != 1 or (multiplexers[0], "X") not in net_of:
    sys.exit("spare faults: no test-mode multiplexer behind u_reset_bus in " + str(source))
cuts = []
for name in repeated(net_of[(multiplexers[0], "X")]):
    start, end, _ = nets[name]
    body = re.sub(r"\( u_regs\.\S+ \S+ \) ?", "", text[start:end])
    if body != text[start:end]:
        cuts.append((start, end, body))
if not cuts:
    sys.exit("spare faults: the bus reset has no load in u_regs in " + str(source))
unloaded = text
for start, end, body in sorted(cuts, reverse=True):
    unloaded = unloaded[:start] + body + unloaded[end:]
(folder / "bus_reset_unloaded.def").write_text(unloaded)

# halfway between clusters 27 and 28 in the west image channel, some 190 um from either and beyond the
# 180 um that a control net may lie from a load's cluster, but within the 250 um of the register rule
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
register = re.compile(r"^(\s*- u_regs\.cmd_start\$_DFF_PP0_ \S+ \+ PLACED \( )\d+ \d+( \))", re.M)
far, count = register.subn(lambda m: f"{m.group(1)}{round(522.3 * units)} {round(279.0 * units)}{m.group(2)}", text)
if count != 1:
    sys.exit("spare faults: u_regs.cmd_start is not placed in " + str(source))
(folder / "decode_moved.def").write_text(far)

latch, count = re.subn(r"(?<=[-(] )u_port_reset(?= )", "u_port_latch", text)
if count < 2:
    sys.exit("spare faults: u_port_reset is not in " + str(source))
(folder / "port_latch_missing.def").write_text(latch)
print("spare faults: spare_moved.def, spare_retied.def, bus_reset_unloaded.def, decode_moved.def, port_latch_missing.def")
