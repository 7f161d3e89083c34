#!/usr/bin/env python3
# Damaged copy of the final netlist
import os
import re
import sys

usage = "usage: scan_chain_fault.py NETLIST CHAINS OUTPUT swap|rename|cut CHAIN POSITION [POSITION]"
if len(sys.argv) < 7 or sys.argv[4] not in ("swap", "rename", "cut"):
    sys.exit(usage)
netlist_path, chains_path, output_path, mode = sys.argv[1:5]
chain, positions = int(sys.argv[5]), [int(position) for position in sys.argv[6:]]
if len(positions) != (1 if mode == "cut" else 2):
    sys.exit(usage)

# Find the flops in the stitching record
names = {}
with open(chains_path) as record:
    for line in record:
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain):
            names[int(fields[1])] = fields[2].replace("\\", "")
with open(netlist_path) as source:
    netlist = source.read()

# Locate each flop's instance and its scan input
flops = []
for position in positions:
    if position not in names:
        sys.exit(f"scan-fault: chain {chain} has no position {position} in {chains_path}")
    name = names[position]
    pattern = (re.escape(name) if re.fullmatch(r"\w+", name) else re.escape("\\" + name)) + r"\s"
    match = re.search(r"^\s*SDFH\w+\s+(" + pattern + r")[^;]*?\.SI\(([^)]*)\)[^;]*;", netlist, re.M)
    if not match:
        sys.exit(f"scan-fault: no scan flop {name} in {netlist_path}")
    flops.append(match)
    print(f"scan-fault: chain {chain} position {position} is {name}, scan input {match[2].strip()}")

# Edit the instances from the end of the file backwards
edits = []
if mode == "swap":
    edits = [(flops[0].span(2), flops[1][2]), (flops[1].span(2), flops[0][2])]
elif mode == "rename":
    edits = [(flops[0].span(1), flops[1][1]), (flops[1].span(1), flops[0][1])]
else:
    edits = [(flops[0].span(2), "")]
for (start, end), text in sorted(edits, reverse=True):
    netlist = netlist[:start] + text + netlist[end:]
os.makedirs(os.path.dirname(output_path) or ".", exist_ok=True)
with open(output_path, "w") as output:
    output.write(netlist)
print(f"scan-fault: {mode} at chain {chain} positions {positions} written to {output_path}")
