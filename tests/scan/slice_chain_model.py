#!/usr/bin/env python3
"""Write a behavioural sbm_slice for the top's scan shift simulation.

The model has the slice's ports, read from the slice netlist, and one shift register
for each of its chains, of the length traced in that netlist, which shifts at every
clock edge. Every stage inverts, as the QN output of an SDFH does. Usage: slice_chain_model.py SLICE_NETLIST OUT.v
"""
import collections
import re
import sys

CHAINS = 2

netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
module = re.search(r"\bmodule\s+sbm_slice\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not module:
    sys.exit(f"{netlist} has no module sbm_slice")
body = module.group(2)

# connections
loads = collections.defaultdict(list)
for cell, _, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    for pin, net in connections.items():
        loads[net].append((cell, pin, connections))
assigned = collections.defaultdict(list)
for port, net in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
    assigned[net].append(port)


def next_step(net, end):
    """The flop whose SI the net reaches through buffers, or True at the chain's port."""
    if net == end or end in assigned[net]:
        return True
    for cell, pin, connections in loads[net]:
        if pin == "SI":
            return connections
        if re.match(r"(BUF|INV)", cell) and pin == "A":
            found = next_step(connections["Y"], end)
            if found:
                return found
    return None


lengths = []
for bit in range(CHAINS):
    net = f"scan_in[{bit}]"
    length = 0
    while True:
        step = next_step(net, f"scan_out[{bit}]")
        if step is True:
            break
        if step is None or length > len(loads):
            sys.exit(f"chain {bit} of {netlist} does not reach scan_out[{bit}]")
        length += 1
        net = step["QN"]
    lengths.append(length)

# ports as declared in the netlist
header = [name.strip() for name in module.group(1).split(",")]
declarations = re.findall(r"^\s*((?:input|output)\s+(?:\[[^\]]*\]\s*)?\w+)\s*;", body, re.M)
with open(out, "w") as model:
    model.write(f"module sbm_slice ({', '.join(header)});\n")
    for declaration in declarations:
        model.write(f"  {declaration};\n")
    for bit, length in enumerate(lengths):
        model.write(f"  reg [{length - 1}:0] chain{bit};\n")
        shifted = f"scan_in[{bit}]" if length == 1 else f"{{chain{bit}[{length - 2}:0], scan_in[{bit}]}}"
        model.write(f"  always @(posedge clk) chain{bit} <= ~{shifted};\n")
        model.write(f"  assign scan_out[{bit}] = chain{bit}[{length - 1}];\n")
    model.write("endmodule\n")
print(" ".join(str(length) for length in lengths))
