import re
import sys

netlist, output, port = sys.argv[1:4]
text = open(netlist).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
instances = list(instance_pattern.finditer(text))


def pin_net(body, pin):
    found = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    return found.group(1).strip() if found else None


# the register behind the port, past any buffers of the layout, loses its reset
net = port
for step in range(10):
    driver = None
    for match in instances:
        master, name, body = match.groups()
        if pin_net(body, "Q") == net or pin_net(body, "X") == net:
            driver = match
            break
    if driver is None:
        sys.exit("no register drives %s" % port)
    master, name, body = driver.groups()
    if pin_net(body, "Q") == net:
        broken, count = re.subn(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", body)
        if count != 1:
            sys.exit("%s drives %s but has no reset pin" % (name, port))
        start, end = driver.span(3)
        open(output, "w").write(text[:start] + broken + text[end:])
        print("%s (%s) drives %s; its reset pin is tied off" % (name, master, port))
        sys.exit(0)
    if not re.match(r"sg13g2_(buf|dlygate)", master):
        sys.exit("%s (%s) drives %s, neither a register nor a buffer" % (name, master, port))
    net = pin_net(body, "A")
sys.exit("no register within ten buffers of %s" % port)
