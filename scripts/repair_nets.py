#!/usr/bin/env python3
# Repair cells by the nets that they serve

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (PORT_BUFFERS, REPAIR_BUFFERS, connectivity, fail, lef_files, name_class,
                       read_def, read_lef_pins, stage_def)

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--release", default=".", help="checkout that holds views/ for the top's LEF files")
parser.add_argument("--level", required=True, choices=["engine", "tmu"])
parser.add_argument("--stage", default="final")
parser.add_argument("--chains", help="write one row per repaired net tree here (CSV)")
parser.add_argument("--cells", help="write one row per repair cell here (CSV), for the map")
args = parser.parse_args()

path = stage_def(args.build, args.level, args.stage)
print(f"repair_nets: reading {path}", flush=True)
layout = read_def(path)
directions, sizes = read_lef_pins(lef_files(args.level, args.release))
drivers, loads, pin_net = connectivity(layout, directions)
comps = layout["comps"]
classes = {name: name_class(name, master) for name, master in comps.items()}
through = REPAIR_BUFFERS | PORT_BUFFERS
print(f"repair_nets: {len(comps)} cells, {len(layout['nets'])} nets", flush=True)

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")
MACROS = ("fakeram", "tmu_engine", "pvt_sensor")


def out_net(inst):
    nets = [pin_net[(inst, pin)] for pin, d in directions[comps[inst]].items()
            if d == "OUTPUT" and (inst, pin) in pin_net]
    if len(nets) != 1:
        fail(f"{inst}: {len(nets)} driven nets")
    return nets[0]


def in_net(inst):
    nets = [pin_net[(inst, pin)] for pin, d in directions[comps[inst]].items()
            if d == "INPUT" and (inst, pin) in pin_net]
    if len(nets) != 1:
        fail(f"{inst}: {len(nets)} input nets")
    return nets[0]


def root_of(inst):
    """Driver behind a repair cell, through repair and port buffers."""
    net = in_net(inst)
    depth = 1
    while True:
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        if driver[0] != "PIN" and classes[driver[0]] in through:
            net = in_net(driver[0])
            depth += 1
            continue
        return driver, net, depth


sinks_memo = {}


def sinks_of(inst):
    """Loads that a repair cell serves, through repair and port buffers."""
    if inst in sinks_memo:
        return sinks_memo[inst]
    found = []
    for load in loads.get(out_net(inst), []):
        if load[0] != "PIN" and classes[load[0]] in through:
            found += sinks_of(load[0])
        else:
            found.append(load)
    sinks_memo[inst] = found
    return found


def is_macro(inst):
    return inst != "PIN" and comps[inst].startswith(MACROS)


def module(inst):
    parts = inst.split(".")
    if len(parts) == 1:
        return "top module"
    name = re.sub(r"\[\d+\]", "[*]", ".".join(parts[:-1]))
    return name


def register(inst):
    return re.sub(r"\[\d+\](\$.*)?$", "", re.sub(r"\$_.*$", "", inst))


def clock_net(inst):
    return pin_net.get((inst, "CLK"))


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if args.level == "engine":
        if base.startswith("req_"):
            return "request bus (req_*)"
        if base.startswith("rsp_"):
            return "response bus (rsp_*)"
    else:
        if base.startswith("post_"):
            return "post bus, north (post_*)"
        if base.startswith("hdr_"):
            return "header bus (hdr_*)"
        if base.startswith("res_"):
            return "result bus (res_*)"
        if base.startswith("apb_"):
            return "APB ports, south (apb_*)"
    if base in ("rst_n", "apb_presetn"):
        return "reset tree"
    if base == "scan_en":
        return "scan-enable tree"
    if base in ("scan_in", "scan_out"):
        return "scan ports"
    return f"port {base}"


def macro_group(inst, pin):
    master = comps[inst]
    base = re.sub(r"\[\d+\]$", "", pin)
    if master == "tmu_engine":
        if base.startswith("req_"):
            return "engine request bus (u_engine*/req_*)"
        if base.startswith("rsp_"):
            return "engine response bus (u_engine*/rsp_*)"
        if base == "scan_en":
            return "scan-enable tree"
        if base == "rst_n":
            return "reset tree"
        if base.startswith("scan_"):
            return "engine scan pins"
        return f"engine pin {base}"
    if master.startswith("fakeram7"):
        return "head-table pins"
    if master.startswith("fakeram"):
        return "bank pins"
    return f"{master} pins"


def group_of(root, sinks):
    inst, pin = root
    if inst == "PIN":
        return port_group(pin)
    for sink in sinks:
        if sink[0] == "PIN":
            return port_group(sink[1])
    if is_macro(inst):
        return macro_group(inst, pin)
    for sink in sinks:
        if is_macro(sink[0]):
            return macro_group(*sink)
    if FLOP.match(comps[inst]) and sinks and all(s[1] == "SI" for s in sinks):
        same = all(clock_net(s[0]) == clock_net(inst) for s in sinks)
        return "scan links, same leaf" if same else "scan links, other leaf"
    if any(s[1] == "SE" for s in sinks):
        return "scan-enable tree"
    if re.search(r"reset", inst) and FLOP.match(comps[inst]):
        return "reset tree"
    counts = collections.Counter()
    for sink in sinks:
        if sink[0] == "PIN":
            continue
        counts.update(reached(sink[0], 6))
    if not counts:
        return "no load"
    return f"logic into {counts.most_common(1)[0][0]}"


reach_memo = {}
MACRO_NAMES = {"fakeram7": "head-table pins", "fakeram": "bank pins", "tmu": "engine request bus", "pvt": "pvt_sensor pins"}


def reached(inst, depth):
    """Modules of the registers and macros that a gate feeds within a few levels."""
    master = comps[inst]
    if FLOP.match(master):
        return collections.Counter([module(inst)])
    if is_macro(inst):
        return collections.Counter([MACRO_NAMES.get(master.split("_")[0], master)])
    if depth == 0 or (inst, depth) in reach_memo:
        return reach_memo.get((inst, depth), collections.Counter())
    found = collections.Counter()
    for pin, direction in directions[master].items():
        if direction == "OUTPUT" and (inst, pin) in pin_net:
            for load in loads.get(pin_net[(inst, pin)], []):
                if load[0] == "PIN":
                    found[port_group(load[1])] += 1
                else:
                    found.update(reached(load[0], depth - 1))
    found = collections.Counter({key: 1 for key in found})
    reach_memo[(inst, depth)] = found
    return found


def where(inst, pin):
    if inst == "PIN":
        return layout["pins"][pin].get("at", (0, 0))
    x, y, _ = layout["places"][inst]
    return x, y


def span(root, sinks):
    """Longest distance from the driver to a load (um)."""
    x, y = where(*root)
    return max((abs(x - a) + abs(y - b) for a, b in (where(*s) for s in sinks)), default=0) / layout["units"]


spans = {}
# every repair cell, with the tree it belongs to
cells = [name for name, label in classes.items() if label in REPAIR_BUFFERS]
trees = {}
cell_rows = []
for name in sorted(cells):
    root, root_net, depth = root_of(name)
    sinks = sinks_of(name)
    group = group_of(root, sinks)
    tree = trees.setdefault(root_net, {"root": root, "cells": collections.Counter(), "sinks": set(),
                                       "depth": 0, "groups": collections.Counter()})
    tree["cells"][classes[name]] += 1
    tree["sinks"].update(sinks)
    tree["depth"] = max(tree["depth"], depth)
    tree["groups"][group] += 1
    x, y, _ = layout["places"].get(name, (0, 0, "N"))
    cell_rows.append((name, comps[name], classes[name], group, x / layout["units"], y / layout["units"]))
    tree.setdefault("group", group)
    spans.setdefault(group, {})[root_net] = max(spans.get(group, {}).get(root_net, 0.0), span(root, sinks))

# repair cells by net group and class
labels = [label for label in ["hold", "rebuffer", "slew", "capacitance", "wire length", "fanout", "split"]
          if any(row[2] == label for row in cell_rows)]
table = collections.Counter((row[3], row[2]) for row in cell_rows)
groups = collections.Counter(row[3] for row in cell_rows)
total = len(cell_rows)
print(f"\n{args.level} {args.stage}: {total} repair cells by net group")
print(f"  {'group':44s}" + "".join(f"{label:>12s}" for label in labels) + f"{'all':>8s}{'share':>8s}{'nets':>7s}{'span um':>9s}")
for group, count in groups.most_common():
    print(f"  {group:44s}" + "".join(f"{table[(group, label)]:12d}" for label in labels)
          + f"{count:8d}{100 * count / total:7.1f}%{len(spans[group]):7d}{statistics.median(spans[group].values()):9.1f}")
print(f"  {'all':44s}" + "".join(f"{sum(table[(g, label)] for g in groups):12d}" for label in labels)
      + f"{total:8d}")

# scan links: every SI pin with the flop behind it, through repair cells
repaired_cells = collections.Counter()
for name in cells:
    for sink in sinks_of(name):
        if sink[1] == "SI":
            repaired_cells[sink[0]] += 1
links = collections.Counter()
for inst, master in comps.items():
    if (inst, "SI") not in pin_net or not FLOP.match(master):
        continue
    driver = drivers.get(pin_net[(inst, "SI")])
    while driver and driver[0] != "PIN" and classes[driver[0]] in through:
        driver = drivers.get(in_net(driver[0]))
    if driver is None:
        continue
    if driver[0] == "PIN":
        kind = "from a port"
    elif not FLOP.match(comps[driver[0]]):
        kind = "from logic or a macro"
    else:
        kind = "same leaf" if clock_net(driver[0]) == clock_net(inst) else "other leaf"
    links[(kind, "links")] += 1
    links[(kind, "repaired")] += 1 if repaired_cells[inst] else 0
    links[(kind, "cells")] += repaired_cells[inst]
print(f"\n{args.level}: scan links by the leaf nets of launch and capture")
for kind in ("same leaf", "other leaf", "from a port", "from logic or a macro"):
    if links[(kind, "links")]:
        print(f"  {kind:22s} {links[(kind, 'links')]:6d} links, {links[(kind, 'repaired')]:6d} with repair cells, "
              f"{links[(kind, 'cells')]:6d} cells")

# the largest trees
print(f"\n{args.level}: largest repaired trees")
ranked = sorted(trees.items(), key=lambda item: -sum(item[1]["cells"].values()))
for net, tree in ranked[:15]:
    root = "/".join(tree["root"]) if tree["root"][0] != "PIN" else f"port {tree['root'][1]}"
    kinds = ", ".join(f"{c} {k}" for k, c in tree["cells"].most_common())
    print(f"  {root:58s} {len(tree['sinks']):5d} loads  {kinds}")

if args.chains:
    with open(args.chains, "w") as handle:
        handle.write(f"# generated by scripts/repair_nets.py from {path}\n")
        handle.write("root,group,cells,hold,other,depth,loads,first_loads\n")
        for net, tree in ranked:
            root = "/".join(tree["root"]) if tree["root"][0] != "PIN" else f"port {tree['root'][1]}"
            cells_in = sum(tree["cells"].values())
            sample = " ".join("/".join(s) for s in sorted(tree["sinks"])[:3])
            handle.write(f"\"{root}\",\"{tree['groups'].most_common(1)[0][0]}\",{cells_in},{tree['cells']['hold']},"
                         f"{cells_in - tree['cells']['hold']},{tree['depth']},{len(tree['sinks'])},\"{sample}\"\n")
    print(f"repair_nets: wrote {args.chains}")
if args.cells:
    with open(args.cells, "w") as handle:
        handle.write("cell,master,class,group,x_um,y_um\n")
        for row in cell_rows:
            handle.write(",".join(f"\"{v}\"" if isinstance(v, str) else f"{v:.3f}" for v in row) + "\n")
    print(f"repair_nets: wrote {args.cells}")
