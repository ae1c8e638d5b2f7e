import re
import sys

netlist, output, port = sys.argv[1:4]
text = open(netlist).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)

# the register that drives the port straight loses its reset
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    if not re.search(r"\.Q\(\s*" + re.escape(port) + r"\s*\)", body):
        continue
    broken, count = re.subn(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", body)
    if count != 1:
        sys.exit("%s drives %s but has no reset pin" % (name, port))
    start, end = match.span(3)
    open(output, "w").write(text[:start] + broken + text[end:])
    print("%s (%s) drives %s; its reset pin is tied off" % (name, master, port))
    sys.exit(0)
sys.exit("no register drives %s" % port)
