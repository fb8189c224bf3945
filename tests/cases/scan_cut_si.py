#!/usr/bin/env python3
"""Faulty netlists for the scan simulation. At the flop half-way along one chain, "cut" leaves its SI
open, and "bypass" takes its SI from the net ahead of the previous flop, which shortens the chain by one.

usage: scan_cut_si.py NETLIST.v CHAIN OUT.v [cut|bypass]
"""
import re
import sys

netlist, chain, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
kind = sys.argv[4] if len(sys.argv) > 4 else "cut"
text = open(netlist).read()

# Scan flops by the net on QN, and the pins of every instance
cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(([^()]*)\)")
flop_by_qn = {}
buffer_input = {}
for match in cell.finditer(text):
    pins = dict((name, net.strip()) for name, net in pin.findall(match.group(3)))
    if match.group(1).startswith("SDF"):
        flop_by_qn[pins.get("QN")] = (match, pins)
    elif match.group(1).startswith("BUF") and "A" in pins and "Y" in pins:
        buffer_input[pins["Y"]] = pins["A"]


# Hold and repair buffers may stand between two flops of a chain or before the port
def through_buffers(net):
    seen = 0
    while net in buffer_input and seen <= len(buffer_input):
        net = buffer_input[net]
        seen += 1
    return net


# Back from the output port to the middle of the chain
net = through_buffers("scan_out[%d]" % chain)
if net == "scan_out[%d]" % chain or net not in flop_by_qn:
    sys.exit("scan_cut_si: scan_out[%d] is not driven through buffers from a scan flop" % chain)
members = []
while net in flop_by_qn and len(members) <= len(flop_by_qn):
    members.append(flop_by_qn[net])
    net = through_buffers(flop_by_qn[net][1]["SI"])
match, pins = members[len(members) // 2]
if kind == "cut":
    source = ""
elif kind == "bypass":
    source = members[len(members) // 2 + 1][1]["SI"]
    if source.startswith("\\"):
        source += " "
else:
    sys.exit("scan_cut_si: unknown fault %s" % kind)

start, end = match.span(3)
connections = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % source.replace("\\", "\\\\"), text[start:end], count=1)
with open(out, "w") as stream:
    stream.write(text[:start] + connections + text[end:])
print("scan_cut_si: chain %d, %d flops traced, SI of %s %s" % (
    chain, len(members), match.group(2), "cut" if kind == "cut" else "taken from " + source))
