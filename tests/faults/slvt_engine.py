#!/usr/bin/env python3
# Deliberate test bug: every RVT cell of the engine swapped for its SLVT twin

import os
import re
import sys

source, target = sys.argv[1:3]
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
# swap the Vt suffix of every RVT instance
with open(source) as reader:
    text = reader.read()
text, swapped = re.subn(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)R(\s)", r"\1SL\2", text, flags=re.M)
if not swapped:
    sys.exit(f"slvt_engine: no RVT cells in {source}")
with open(target, "w") as writer:
    writer.write(text)
print(f"slvt_engine: {swapped} RVT cells of {source} made SLVT in {target}")
