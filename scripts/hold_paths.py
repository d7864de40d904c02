#!/usr/bin/env python3
# Hold slack of the hold-repaired paths from stage to stage

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (PORT_BUFFERS, REPAIR_BUFFERS, connectivity, fail, lef_files, name_class,
                       read_def, read_lef_pins, stage_def)

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--release", default=".")
parser.add_argument("--level", required=True, choices=["engine", "tmu"])
parser.add_argument("--slacks", nargs="+", required=True,
                    help="STAGE=FILE, hold slacks of every endpoint as scripts/hold_slacks.tcl writes them")
args = parser.parse_args()


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"input: no slack file {path}")
    slacks = {}
    with open(path) as handle:
        title = handle.readline().strip()
        for line in handle:
            pin, value = line.rsplit(None, 1)
            slacks[pin] = float(value)
    if not slacks:
        fail(f"input: {path} has no endpoint")
    return title, slacks


# endpoints behind each hold cell of the final layout
path = stage_def(args.build, args.level, "final")
print(f"hold_paths: reading {path}", flush=True)
layout = read_def(path)
directions, _ = read_lef_pins(lef_files(args.level, args.release))
drivers, loads, pin_net = connectivity(layout, directions)
comps = layout["comps"]
classes = {name: name_class(name, master) for name, master in comps.items()}
through = REPAIR_BUFFERS | PORT_BUFFERS
hold_cells = [name for name, label in classes.items() if label == "hold"]


def output_net(inst):
    for pin, direction in directions[comps[inst]].items():
        if direction == "OUTPUT" and (inst, pin) in pin_net:
            return pin_net[(inst, pin)]
    fail(f"{inst}: no driven net")


def is_endpoint(inst):
    master = comps[inst]
    return master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram", "tmu_engine", "pvt_sensor"))


def endpoints(inst, seen, visited):
    """Timing endpoints that a hold cell's signal reaches, through buffers and logic."""
    if inst in visited:
        return seen
    visited.add(inst)
    for load in loads.get(output_net(inst), []):
        if load[0] == "PIN":
            seen.add(load[1])
        elif is_endpoint(load[0]):
            seen.add(f"{load[0]}/{load[1]}")
        else:
            endpoints(load[0], seen, visited)
    return seen


# endpoints of the hold stage's cells, and of the cells that repair on global routes added
placed_hold = {name for name, master in read_def(stage_def(args.build, args.level, "7_hold"), nets=False)["comps"].items()
               if name_class(name, master) == "hold"}
repaired, later = set(), set()
for cell in hold_cells:
    endpoints(cell, repaired if cell in placed_hold else later, set())
later -= repaired
print(f"{args.level}: {len(hold_cells)} hold cells, {len(placed_hold)} of the hold stage serve {len(repaired)} endpoints, "
      f"{len(hold_cells) - len(placed_hold)} of global routing {len(later)} more")

stages = []
for item in args.slacks:
    stage, file = item.split("=", 1)
    title, slacks = read_slacks(file)
    missing = [pin for pin in repaired if pin not in slacks]
    if len(missing) == len(repaired):
        fail(f"{file}: no repaired endpoint in it")
    if missing:
        print(f"  {stage}: {len(missing)} endpoints without a hold path, such as {missing[0]}")
        repaired -= set(missing)
    stages.append((stage, title, slacks))
    bins = [(-1000, 0), (0, 4), (4, 8), (8, 12), (12, 15), (15, 1000)]
    shares = [sum(1 for pin in repaired if low <= slacks[pin] < high) for low, high in bins]
    print(f"  {stage:10s} repaired endpoints by slack: " + ", ".join(
        f"{'below ' + str(high) if low < -999 else (str(low) + ' up' if high > 999 else f'{low} to {high}')}: {n}"
        for (low, high), n in zip(bins, shares)))
    if later:
        values = sorted(slacks[pin] for pin in later if pin in slacks)
        print(f"  {stage:10s} endpoints of global-route hold cells: {len(values)}, worst {values[0]:6.1f}  "
              f"median {statistics.median(values):6.1f} ps")
    values = sorted(slacks[pin] for pin in repaired)
    others = sorted(v for pin, v in slacks.items() if pin not in repaired)
    print(f"  {stage:10s} repaired: worst {values[0]:6.1f}  5% {values[len(values) // 20]:6.1f}  "
          f"median {statistics.median(values):6.1f} ps   others: worst {others[0]:6.1f}  "
          f"median {statistics.median(others):6.1f} ps   ({title})")

# change from each stage to the next on the repaired endpoints
for (first, _, before), (second, _, after) in zip(stages, stages[1:]):
    changes = sorted(after[pin] - before[pin] for pin in repaired)
    print(f"  {first} to {second}: change worst {changes[0]:+6.1f}  5% {changes[len(changes) // 20]:+6.1f}  "
          f"median {statistics.median(changes):+6.1f}  best {changes[-1]:+6.1f} ps")
    for limit in (0, 4, 8):
        lost = sum(1 for c in changes if c < -limit)
        print(f"    lost more than {limit} ps: {lost} of {len(changes)}")
