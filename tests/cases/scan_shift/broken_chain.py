# A bad input for the scan shift simulation: a copy of a stitched netlist
# in which the first scan flop takes its scan input from the net that
# feeds the last one, so that one chain skips or borrows flops.
# usage: broken_chain.py NETLIST OUT
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()

flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 2:
    sys.exit(f"{netlist}: fewer than two scan flops")
first, last = flops[0], flops[-1]
scan_input = re.compile(r"\.SI\(([^)]*)\)")
last_net = scan_input.search(last.group(2)).group(1)
first_net = scan_input.search(first.group(2)).group(1)
if first_net == last_net:
    sys.exit(f"{netlist}: the first and last scan flops share their scan input")

body = scan_input.sub(lambda match: f".SI({last_net})", first.group(2), count=1)
start, end = first.span(2)
open(out, "w").write(text[:start] + body + text[end:])
print(f"{first.group(1)}: scan input {first_net.strip()} replaced by {last_net.strip()}, that of {last.group(1)}")
