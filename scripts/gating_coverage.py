#!/usr/bin/env python3
# Clock-gating coverage of a routed netlist

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--level", required=True)
args = parser.parse_args()

try:
    with open(args.netlist) as reader:
        text = reader.read()
except OSError as error:
    sys.exit(f"gating_coverage: {error}")

# instances with their connections
instances = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
if not instances:
    sys.exit(f"gating_coverage: no instances in {args.netlist}")

# gated clock nets, from the output of each clock gate
gated = {}
for master, name, pins in instances:
    if master.startswith("ICG"):
        found = re.search(r"\.GCLK\((\S+?)\)", pins)
        if not found:
            sys.exit(f"gating_coverage: clock gate {name} has no GCLK net")
        gated[found.group(1)] = name

# Every flop counts by the module that its name starts with. Spare flops are
# not registers of the design, and are left out.
total = collections.Counter()
behind = collections.Counter()
for master, name, pins in instances:
    if not re.match(r"(SDF|DFF|DHL|DLL)", master):
        continue
    name = name.lstrip("\\")
    if name.startswith("spare_"):
        continue
    clock = re.search(r"\.CLK\((\S+?)\)", pins)
    if not clock:
        sys.exit(f"gating_coverage: flop {name} has no clock net")
    module = re.sub(r"\[\d+\]", "", name.split(".")[0]) if "." in name else "(level)"
    total[module] += 1
    if clock.group(1) in gated:
        behind[module] += 1

print(f"{args.level}: {len(gated)} clock gates, {sum(behind.values())} of {sum(total.values())} registers behind a gate "
      f"({100.0 * sum(behind.values()) / sum(total.values()):.1f}%)")
for module in sorted(total):
    print(f"  {module:<16} {behind[module]:>6} of {total[module]:>6}  {100.0 * behind[module] / total[module]:5.1f}%")
