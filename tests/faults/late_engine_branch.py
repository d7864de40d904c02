#!/usr/bin/env python3
# Deliberate test bug: a late branch in the engine's clock tree

import json
import sys

DELAY_PS = 120.0

# move the engine's latest sinks later in its own clock report
path = sys.argv[1]
with open(path) as handle:
    figures = json.load(handle)
for key in ("late_max", "middle_max"):
    figures[key] = round(figures[key] + DELAY_PS, 2)
with open(path, "w") as handle:
    json.dump(figures, handle)
    handle.write("\n")
print(f"late_engine_branch: {path} latest sinks {DELAY_PS:.0f} ps later, middle now "
      f"{figures['middle_min']:.1f} to {figures['middle_max']:.1f} ps")
