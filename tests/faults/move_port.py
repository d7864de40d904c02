#!/usr/bin/env python3
# Deliberate test bug: one signal port of a DEF moved to the opposite edge of the die

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
die = [int(value) for value in re.search(
    r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
if not pins:
    sys.exit(f"move_port: no pins in {path}")

# the first placed signal port, by its place in the file
place = None
for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", pins.group(1), re.S | re.M):
    use = re.search(r"\+\s+USE\s+(\w+)", entry.group(2))
    found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry.group(2))
    if found and (use is None or use.group(1) == "SIGNAL"):
        name, place = entry.group(1), found
        offset = pins.start(1) + entry.start(2)
        break
if place is None:
    sys.exit(f"move_port: no placed signal port in {path}")

# from its nearest edge to the opposite one
x, y = int(place.group(1)), int(place.group(2))
gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
side = min(gaps, key=gaps.get)
moved = {"west": (die[2], y), "east": (die[0], y), "south": (x, die[3]), "north": (x, die[1])}[side]
start, end = offset + place.start(1), offset + place.end(2)
text = text[:start] + f"{moved[0]} {moved[1]}" + text[end:]
with open(path, "w") as handle:
    handle.write(text)
print(f"move_port: {name} moved from the {side} edge ({x} {y}) to ({moved[0]} {moved[1]}) in {path}")
