#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

# Buffers, ties and inverters that only restore a signal's polarity for another inverter do no logic.
netlist = open(sys.argv[1]).read()
body = netlist[netlist.index(";", netlist.index("module")):]
instances = re.findall(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.S | re.M)

kinds = Counter()
flop_outputs = set()
inverter_input = {}
net_readers = defaultdict(int)
inverter_output = {}
for master, name, pins in instances:
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
    for pin, net in connections.items():
        if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") and not pin.startswith(("rd", "rdata")):
            net_readers[net.strip()] += 1
    if master.startswith(("DFF", "SDF")) and "QN" in connections:
        flop_outputs.add(connections["QN"].strip())
    if master.startswith("INV"):
        inverter_input[name] = connections.get("A", "").strip()
        inverter_output[connections.get("Y", "").strip()] = name
    kinds[master] += 1

pairs = 0
for name, source in inverter_input.items():
    if source in inverter_output and net_readers[source] == 1:
        pairs += 2

restoring = sum(1 for source in inverter_input.values() if source in flop_outputs)

def total(prefixes):
    return sum(count for master, count in kinds.items() if master.startswith(prefixes))

cells = sum(kinds.values())
buffers = total(("BUF", "HB"))
ties = total("TIE")
flops = total(("DFF", "SDF"))
macros = total("fake")
inverters = total("INV")
print("cells %d" % cells)
print("flops %d" % flops)
print("macros %d" % macros)
print("clock gates %d" % total("ICG"))
print("buffers %d" % buffers)
print("ties %d" % ties)
print("inverters %d, of which %d in back-to-back pairs and %d on a flop's QN" % (inverters, pairs, restoring))
print("logic cells %d (all cells less buffers, ties and paired inverters)" % (cells - buffers - ties - pairs))
