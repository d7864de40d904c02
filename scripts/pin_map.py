#!/usr/bin/env python3
# Pin map of a routed level

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Print the signal pins of a DEF, one row per bus, as an RST table")
parser.add_argument("def_file")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not (units and die and section):
    sys.exit(f"pin_map: {args.def_file} has no UNITS, DIEAREA or PINS section")
scale = int(units.group(1))
x0, y0, x1, y1 = (int(value) for value in die.groups())

# read each signal pin's layer and place
buses = defaultdict(list)
for entry in section.group(1).split("\n    - ")[0:]:
    entry = entry.strip().lstrip("- ")
    if not entry:
        continue
    name = entry.split()[0]
    if "USE SIGNAL" not in entry and "USE CLOCK" not in entry:
        continue
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if not (layer and place):
        sys.exit(f"pin_map: pin {name} has no layer or place")
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    bus, index = (match.group(1), int(match.group(2))) if match else (name, None)
    buses[bus].append((index, layer.group(1), int(place.group(1)), int(place.group(2))))
if not buses:
    sys.exit(f"pin_map: no signal pins in {args.def_file}")


def edge(x, y):
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def um(value):
    return f"{value / scale:.3f}"


# one row per bus, in edge order
rows = []
for bus, pins in buses.items():
    pins.sort(key=lambda pin: (pin[0] is None, pin[0]))
    edges = {edge(x, y) for _, _, x, y in pins}
    layers = sorted({layer for _, layer, _, _ in pins})
    side = "/".join(sorted(edges))
    along = [y if side in ("west", "east") else x for _, _, x, y in pins]
    first, last = along[0], along[-1]
    spread = sorted(along)
    steps = sorted({b - a for a, b in zip(spread, spread[1:])})
    pitch = um(steps[0]) if steps else "-"
    if len(pins) == 1:
        order = "-"
    elif side in ("west", "east"):
        order = "bit 0 north" if first > last else "bit 0 south"
    else:
        order = "bit 0 west" if first < last else "bit 0 east"
    span = f"{um(min(along))} to {um(max(along))}" if len(pins) > 1 else um(first)
    rows.append((side, min(along), bus, len(pins), "/".join(layers), span, pitch, order))

print(".. list-table::")
print("   :header-rows: 1")
print()
for cells in [("Edge", "Port", "Pins", "Layer", "Position (um)", "Minimum pitch (um)", "Order")] + \
        [(row[0], f"``{row[2]}``", str(row[3]), row[4], row[5], row[6], row[7]) for row in sorted(rows)]:
    print(f"   * - {cells[0]}")
    for cell in cells[1:]:
        print(f"     - {cell}")
print(f"pin_map: {sum(len(pins) for pins in buses.values())} signal pins in {len(buses)} ports", file=sys.stderr)
