import re
import sys
from pathlib import Path

# copies of a placed DEF that the floorplan check must fail: one spare moved off its cluster,
# and one spare input tied from another cluster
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
print("spare faults: spare_moved.def, spare_retied.def")
