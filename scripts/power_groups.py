#!/usr/bin/env python3
# Power by group from the sign-off's per-instance power

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import PORT_BUFFERS, REPAIR_BUFFERS, fail, name_class

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram|tmu_engine|pvt_sensor)")

# register groups by instance name, first match wins
REGISTER_GROUPS = {
    "engine": [
        (r"^g_walker\[\d+\]\.u_walker\.", "walkers"),
        (r"^u_free_map\.", "free map"),
        (r"^g_bank\[\d+\]\.u_bank_ram\.", "bank capture registers"),
        (r"^rsp_", "response registers"),
        (r"^spare_", "spare flops"),
        (r"", "other engine registers"),
    ],
    "tmu": [
        (r"^u_front\.", "front end"),
        (r"^u_order\.", "order windows and credits"),
        (r"^u_head\.", "head pipeline"),
        (r"^u_merge\.", "merge and result queues"),
        (r"^u_regs\.", "APB registers"),
        (r"^u_sensor_if\.", "sensor interface"),
        (r"^u_(core|apb)_reset", "reset synchronizers"),
        (r"^spare_", "spare flops"),
        (r"", "other top registers"),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off's engine and tmu reports")
parser.add_argument("--level", action="append", choices=["engine", "tmu"])
args = parser.parse_args()

for level in args.level or ["engine", "tmu"]:
    table = os.path.join(args.signoff, level, "power", "instances.tsv")
    report = os.path.join(args.signoff, level, "report.json")
    for path in (table, report):
        if not os.path.isfile(path):
            fail(f"input: no {path}")
    print(f"power_groups: reading {table}", flush=True)

    # watts of each instance into its group
    groups = collections.defaultdict(lambda: [0, 0.0])
    kinds = collections.defaultdict(float)
    with open(table) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            name, cell, watts = row["instance"], row["cell"], float(row["total_w"])
            label = name_class(name, cell)
            if MACRO.match(cell):
                group, kind = f"macros: {cell}", "macro"
            elif label == "clock tree":
                group, kind = "clock tree", "clock"
            elif GATE.match(cell):
                group, kind = "clock gates", "clock"
            elif FLOP.match(cell):
                register = next(g for p, g in REGISTER_GROUPS[level] if re.search(p, name))
                group, kind = f"registers: {register}", "sequential"
            elif label == "hold":
                group, kind = "repair: hold cells", "combinational"
            elif label in REPAIR_BUFFERS:
                group, kind = "repair: other repair cells", "combinational"
            elif label in PORT_BUFFERS:
                group, kind = "port buffers", "combinational"
            elif label in ("fill", "tap"):
                group, kind = "taps, decap and fill", "combinational"
            elif label in ("spare", "spare tie"):
                group, kind = "spares", "combinational"
            else:
                group, kind = "combinational logic", "combinational"
            groups[group][0] += 1
            groups[group][1] += watts
            kinds[kind] += watts

    figures = json.load(open(report))["figures"]
    total = sum(w for _, w in groups.values())
    print(f"\n{level}: power at the sign-off's workload, by group")
    print(f"  {'group':40s} {'cells':>8s} {'mW':>9s} {'share':>7s}")
    for group, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"  {group:40s} {count:8d} {watts * 1e3:9.3f} {100 * watts / total:6.1f}%")
    print(f"  {'all':40s} {sum(c for c, _ in groups.values()):8d} {total * 1e3:9.3f}")

    # against the sign-off's power figures
    print(f"\n{level}: against report.json")
    pairs = [("power_mw", total), ("clock_power_mw", kinds["clock"]), ("sequential_power_mw", kinds["sequential"]),
             ("combinational_power_mw", kinds["combinational"]), ("macro_power_mw", kinds["macro"])]
    for key, watts in pairs:
        if key not in figures:
            fail(f"{report} has no {key}")
        print(f"  {key:24s} report {figures[key]:9.3f}  groups {watts * 1e3:9.3f}  difference {watts * 1e3 - figures[key]:+8.3f} mW")
