#!/usr/bin/env python3
"""Timing-view arcs that moved between two releases

Compares two Liberty views of one block, arc by arc, and prints every table
whose first entry (smallest transition and load) moved by more than the
threshold, with the pin, the related pin, the timing type and the table kind.
The tables' indices follow each view's own slews, so only the first entry,
at zero, is compared.
"""

import argparse
import re
import sys


def read_arcs(path):
    """First entry of each table, at the smallest transition and load, by (pin, related
    pin, timing type and group number, table)."""
    arcs = {}
    pin = None
    related = None
    timing_type = None
    table = None
    in_timing = False
    group = 0
    lines = iter(open(path))
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', text)
        if match:
            pin = match.group(1)
            group = 0
            continue
        if text.startswith("timing()"):
            in_timing = True
            related = "-"
            timing_type = "combinational"
            group += 1
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?;', text)
        if match and in_timing:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+);", text)
        if match and in_timing:
            timing_type = match.group(1)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", text)
        if match and in_timing:
            table = match.group(1)
            continue
        if text.startswith("values(") and in_timing and table:
            collected = text
            while not collected.rstrip().endswith(");"):
                collected += next(lines).strip()
            body = collected[len("values("):collected.rindex(")")]
            numbers = [float(value) for value in re.split(r'[",\s\\]+', body) if value]
            key = (pin, related, f"{timing_type}#{group}", table)
            if key in arcs:
                sys.exit(f"view_changes: arc {key} twice in {path}")
            arcs[key] = numbers[0]
            table = None
    if not arcs:
        sys.exit(f"view_changes: no timing arc read from {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    args = parser.parse_args()

    old = read_arcs(args.old)
    new = read_arcs(args.new)
    print(f"view_changes: {len(old)} tables in {args.old}, {len(new)} in {args.new}")
    for key in sorted(set(old) ^ set(new)):
        print(f"view_changes: only in {'the old' if key in old else 'the new'} view: {key}")
    moved = []
    for key in sorted(set(old) & set(new)):
        change = new[key] - old[key]
        if abs(change) > args.threshold_ps:
            moved.append((key, old[key], new[key], change))
    for (pin, related, timing_type, table), before, after, change in sorted(moved, key=lambda item: -abs(item[3])):
        print(f"{pin:24s} {related:10s} {timing_type:22s} {table:16s} {before:9.1f} {after:9.1f} {change:+8.1f}")
    print(f"view_changes: {len(moved)} of {len(set(old) & set(new))} tables moved by more than {args.threshold_ps} ps")


if __name__ == "__main__":
    main()
