#!/usr/bin/env python3
# Deliberate test bug: every wire of the engine three times heavier

import sys

FACTOR = 3.0

# scale each net's total and every ground and coupling capacitance
path = sys.argv[1]
with open(path) as reader:
    lines = reader.readlines()
nets = 0
in_caps = False
with open(path, "w") as writer:
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            nets += 1
            fields[2] = f"{float(fields[2]) * FACTOR:g}"
            line = " ".join(fields) + "\n"
        elif line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * FACTOR:g}"
            line = " ".join(fields) + "\n"
        writer.write(line)
if not nets:
    sys.exit(f"heavy_engine_wires: no nets in {path}")
print(f"heavy_engine_wires: {nets} nets of {path} with {FACTOR:g} times their capacitance")
