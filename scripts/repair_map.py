#!/usr/bin/env python3
# Map of the repair cells by net group

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import fail, lef_files, read_def, read_lef_pins, stage_def

# colours by the start of the group name, first match wins; the rest are grey
COLOURS = [
    ("scan links, other leaf", (220, 30, 30)),
    ("scan links, same leaf", (250, 150, 150)),
    ("engine request bus", (30, 90, 230)),
    ("request bus", (30, 90, 230)),
    ("engine response bus", (20, 170, 60)),
    ("response bus", (20, 170, 60)),
    ("scan-enable tree", (240, 170, 0)),
    ("reset tree", (240, 170, 0)),
    ("logic", (150, 60, 190)),
    ("bank pins", (0, 180, 200)),
    ("head-table pins", (0, 180, 200)),
]
OTHER = (120, 120, 120)

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--release", default=".")
parser.add_argument("--level", required=True, choices=["engine", "tmu"])
parser.add_argument("--cells", required=True, help="repair cells as scripts/repair_nets.py --cells writes them")
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

path = stage_def(args.build, args.level, "final")
print(f"repair_map: reading {path}", flush=True)
layout = read_def(path, nets=False)
_, sizes = read_lef_pins(lef_files(args.level, args.release))
units = layout["units"]
width = int(layout["die"][2] / units * args.scale) + 1
height = int(layout["die"][3] / units * args.scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def pixel(x_um, y_um):
    return min(height - 1, int((layout["die"][3] / units - y_um) * args.scale)), min(width - 1, int(x_um * args.scale))


# macros as grey boxes with a dark outline
for name, master in layout["comps"].items():
    if master not in sizes or not master.startswith(("fakeram", "tmu_engine", "pvt_sensor")):
        continue
    x, y, orient = layout["places"][name]
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    top, left = pixel(x / units, y / units + h)
    bottom, right = pixel(x / units + w, y / units)
    image[top:bottom, left:right] = (225, 225, 225)
    image[top:bottom, [left, right - 1]] = (60, 60, 60)
    image[[top, bottom - 1], left:right] = (60, 60, 60)

# one dot of two pixels for each repair cell
if not os.path.isfile(args.cells):
    fail(f"input: no {args.cells}")
count = 0
with open(args.cells) as handle:
    for row in csv.DictReader(handle):
        colour = next((c for prefix, c in COLOURS if row["group"].startswith(prefix)), OTHER)
        r, c = pixel(float(row["x_um"]), float(row["y_um"]))
        image[max(0, r - 1):r + 1, max(0, c - 1):c + 1] = colour
        count += 1
if count == 0:
    fail(f"{args.cells}: no repair cell")

# write the PNG
rows = b"".join(b"\x00" + image[r].tobytes() for r in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"repair_map: {count} cells on {width} x {height} pixels, wrote {args.out} ({os.path.getsize(args.out)} bytes)")
