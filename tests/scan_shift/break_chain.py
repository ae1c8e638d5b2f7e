import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--wrong-chain", type=int, required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# scan flops by the net on their scan input, and buffers, delay cells and inverters by their input net
flop_on_scan_net = {}
output_net = {}
span = {}
buffer_outputs = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    pins = dict(pin_pattern.findall(body))
    if "SCD" in pins:
        flop_on_scan_net.setdefault(pins["SCD"], []).append(name)
        output_net[name] = pins.get("Q")
        span[name] = match.span(3)
    elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and "A" in pins and "X" in pins:
        buffer_outputs.setdefault(pins["A"], []).append((pins["X"], 0))
    elif master.startswith("sg13g2_inv_") and "A" in pins and "Y" in pins:
        buffer_outputs.setdefault(pins["A"], []).append((pins["Y"], 1))


# repairs may split a scan connection with buffers, delay cells or a pair of inverters
def next_flop(net):
    found = []
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        if not inverted:
            found += flop_on_scan_net.get(current, [])
        pending += [(output, inverted ^ flip) for output, flip in buffer_outputs.get(current, [])]
    if len(found) > 1:
        sys.exit("net %s feeds %d scan inputs" % (net, len(found)))
    return found[0] if found else None


def trace(chain):
    flops = []
    net = "scan_in[%d]" % chain
    flop = next_flop(net)
    while flop is not None:
        flops.append(flop)
        flop = next_flop(output_net[flop])
    if not flops:
        sys.exit("no scan flop on scan_in[%d]" % chain)
    return flops


# the middle flop of one chain takes its scan input from the middle of another
victim = trace(arguments.chain)
donor = trace(arguments.wrong_chain)
flop = victim[len(victim) // 2]
wrong_net = output_net[donor[len(donor) // 2]]

start, end = span[flop]
block = text[start:end]
# an escaped name ends at white space
broken, count = re.subn(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(%s )" % wrong_net.replace("\\", "\\\\"), block)
if count != 1:
    sys.exit("instance %s has %d scan inputs" % (flop, count))
open(arguments.output, "w").write(text[:start] + broken + text[end:])
print("chain %d has %d flops; flop %d (%s) now takes its scan input from %s, flop %d of chain %d"
      % (arguments.chain, len(victim), len(victim) // 2 + 1, flop, wrong_net, len(donor) // 2 + 1, arguments.wrong_chain))
