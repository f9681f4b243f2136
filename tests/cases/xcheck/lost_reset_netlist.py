# A bad input for the four-state reset check on a netlist: a copy of a
# routed spc_chain netlist in which the register u_ports.out_valid, which
# drives the chain's out_valid, takes its D pin from an undriven net, so
# that it stays unknown after reset as a register without its reset would.
# usage: lost_reset_netlist.py NETLIST OUT_NETLIST
import re
import sys

source, out = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(\\u_ports\.out_valid\$_DFF_P_ +\([^;]*?\.D\()([^()]+)(\))", re.S)
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"{source}: the D pin of u_ports.out_valid is not found once")
text = pattern.sub(r"\1xcheck_lost_reset\3", text)
open(out, "w").write(text)
print(f"{out}: D pin of u_ports.out_valid moved from {matches[0][1]} to an undriven net")
