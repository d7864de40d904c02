#!/usr/bin/env python3
# Deliberate test bug: the enable of the clock gate in front of u_regs.core_refused left open

import re
import sys

path = sys.argv[1]
with open(path) as reader:
    text = reader.read()

# the gated clock net of the register
flop = re.search(r"^\s*SDFH\S*\s+\\?u_regs\.core_refused\S*\s*\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"open_gate_enable: no flop u_regs.core_refused in {path}")
clock = re.search(r"\.CLK\((\S+?)\)", flop.group(1)).group(1)

# the gate that drives it
for gate in re.finditer(r"^\s*ICG\S*\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    if re.search(r"\.GCLK\(" + re.escape(clock) + r"\)", gate.group(2)):
        break
else:
    sys.exit(f"open_gate_enable: no clock gate drives {clock} in {path}")

# leave its enable open
enable = re.search(r"\.ENA\((\S+?)\)", gate.group(2))
start = gate.start(2) + enable.start()
text = text[:start] + ".ENA()" + text[start + len(enable.group(0)):]
with open(path, "w") as writer:
    writer.write(text)
print(f"open_gate_enable: {enable.group(0)} of {gate.group(1)} opened in {path}")
