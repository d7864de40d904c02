#!/usr/bin/env python3
# Deliberate test bug: every RVT cell of the engine swapped for its SLVT twin

import re
import sys

path = sys.argv[1]
with open(path) as reader:
    text = reader.read()

# swap the Vt suffix of every RVT instance
text, swapped = re.subn(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)R(\s)", r"\1SL\2", text, flags=re.M)
if not swapped:
    sys.exit(f"slvt_engine: no RVT cells in {path}")
with open(path, "w") as writer:
    writer.write(text)
print(f"slvt_engine: {swapped} RVT cells of {path} made SLVT")
