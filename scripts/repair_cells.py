#!/usr/bin/env python3
# Repair cells by stage

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import STAGES, fail, name_class, read_def, stage_def

# Sign-off's split of the repair cells: hold cells, then the other repair cells
# that it counts by name. The one max_cap buffer of the top is outside both.
SIGNOFF_HOLD = {"hold"}
SIGNOFF_OTHER = {"rebuffer", "slew", "wire length"}
UNCOUNTED = {"tap", "fill"}

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--level", action="append", choices=["engine", "tmu"])
parser.add_argument("--csv", help="write class, stage, count rows here")
args = parser.parse_args()
levels = args.level or ["engine", "tmu"]

rows = []
for level in levels:
    # read every stage's components
    stages = {}
    for stage in STAGES:
        path = stage_def(args.build, level, stage)
        print(f"repair_cells: reading {path}", flush=True)
        stages[stage] = read_def(path, nets=False)["comps"]
    final = stages["final"]

    # stage at which each final cell first appears
    first = {}
    for stage in STAGES:
        for name in stages[stage]:
            first.setdefault(name, stage)
    classes = {name: name_class(name, master) for name, master in final.items()}

    # cells of each class at each stage, with what came and went
    print(f"\n{level}: cells of each class at each stage")
    labels = sorted({name_class(n, m) for s in STAGES for n, m in stages[s].items()})
    print(f"  {'class':16s}" + "".join(f"{s[:10]:>11s}" for s in STAGES))
    for label in labels:
        counts = [sum(1 for n, m in stages[s].items() if name_class(n, m) == label) for s in STAGES]
        print(f"  {label:16s}" + "".join(f"{c:11d}" for c in counts))
    print(f"\n{level}: cells added (+) and removed (-) by each stage")
    previous = None
    for stage in STAGES:
        if previous:
            added = collections.Counter(name_class(n, m) for n, m in stages[stage].items() if n not in stages[previous])
            removed = collections.Counter(name_class(n, m) for n, m in stages[previous].items() if n not in stages[stage])
            changes = [f"+{added[k]} {k}" for k in sorted(added)] + [f"-{removed[k]} {k}" for k in sorted(removed)]
            print(f"  {stage:15s} {', '.join(changes) if changes else 'none'}")
        previous = stage

    # final cells by class and the stage that inserted them
    print(f"\n{level}: final cells by class and inserting stage")
    table = collections.Counter((classes[n], first[n]) for n in final)
    for (label, stage), count in sorted(table.items(), key=lambda item: (item[0][0], STAGES.index(item[0][1]))):
        masters = collections.Counter(final[n] for n in final if classes[n] == label and first[n] == stage)
        top = ", ".join(f"{m} {c}" for m, c in masters.most_common(3))
        print(f"  {label:16s} {stage:15s} {count:7d}   {top}")
        rows.append((level, label, stage, count))

    # split as the sign-off counts it
    macros = sum(1 for n, m in final.items() if classes[n] == "logic" and (m.startswith("fakeram") or m in ("tmu_engine", "pvt_sensor")))
    counted = sum(1 for n in final if classes[n] not in UNCOUNTED) - macros
    hold = sum(1 for n in final if classes[n] in SIGNOFF_HOLD)
    other = sum(1 for n in final if classes[n] in SIGNOFF_OTHER)
    rest = counted - hold - other
    print(f"\n{level}: {counted} cells without taps, fill and {macros} macros: "
          f"{hold} hold, {other} other repair (rebuffer, slew, wire length), {rest} logic, ports, clock tree, spares and the rest")
    report = os.path.join(args.build, "signoff", "engine" if level == "engine" else "tmu", "report.json")
    if os.path.isfile(report):
        placed = json.load(open(report))["figures"].get("placed_cells")
        verdict = "equal" if placed == counted else "DIFFERENT"
        print(f"{level}: sign-off placed_cells {placed}, {verdict}")
        if placed != counted:
            fail(f"{level}: {counted} cells counted against {placed} in {report}")
    else:
        print(f"{level}: no {report}, placed cells not compared")

if args.csv:
    with open(args.csv, "w") as handle:
        handle.write("level,class,stage,cells\n")
        for row in rows:
            handle.write(",".join(str(v) for v in row) + "\n")
    print(f"repair_cells: wrote {args.csv}")
