#!/usr/bin/env python3
# Damaged scan chains
# usage: tests/cases/scan_chain_damage.py open|bypass|swap NETLIST OUTPUT
# open leaves the scan input of the middle flop of chain 5 unconnected, bypass
# takes that flop out of the chain, and swap exchanges scan_out[3] and scan_out[4].
import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()
output = r"(assign\s+scan_out\[%d\]\s*=\s*)(\S+)(\s*;)"

# Map each scan flop output to the flop
flops = {}
for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
    flops[pins["QN"]] = (match, pins["SI"])


# Walk back from a scan output, last flop first
def chain_order(chain):
    order = []
    net = re.search(output % chain, text).group(2)
    while net in flops:
        order.append(flops[net])
        net = flops[net][1]
    return order


# Replace the scan input connection of one flop
def reconnect(text, match, net):
    instance = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % net, match.group(0))
    return text[:match.start()] + instance + text[match.end():]


if mode == "open":
    order = chain_order(5)
    middle = len(order) // 2
    text = reconnect(text, order[middle][0], "")
    print("scan_chain_damage: opened SI of %s, flop %d of %d counted back from scan_out[5]"
          % (order[middle][0].group(1), middle + 1, len(order)))
elif mode == "bypass":
    order = chain_order(5)
    middle = len(order) // 2
    text = reconnect(text, order[middle - 1][0], order[middle][1])
    print("scan_chain_damage: %s taken out of chain 5, %d flops left"
          % (order[middle][0].group(1), len(order) - 1))
elif mode == "swap":
    first = re.search(output % 3, text).group(2)
    second = re.search(output % 4, text).group(2)
    text = re.sub(output % 3, lambda match: match.group(1) + second + match.group(3), text)
    text = re.sub(output % 4, lambda match: match.group(1) + first + match.group(3), text)
    print("scan_chain_damage: scan_out[3] and scan_out[4] exchanged")
else:
    sys.exit("scan_chain_damage: unknown mode %s" % mode)

open(target, "w").write(text)
