#!/usr/bin/env python3
# SLVT share of the routed unit

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# Fillers and taps are placed to close the rows and hold the wells, not for the logic.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def count(path, macros):
    """Cells of each Vt, and instances of each macro, in one netlist of one module."""
    vts = collections.Counter()
    blocks = collections.Counter()
    physical = 0
    unknown = collections.Counter()
    modules = 0
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"vt_share: FAIL, {error}")
    with handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if master in macros:
                blocks[master] += 1
                continue
            vt = VT.search(master)
            if not vt:
                unknown[master] += 1
            elif PHYSICAL.match(master):
                physical += 1
            else:
                vts[vt.group(1)] += 1
    if modules != 1:
        sys.exit(f"vt_share: FAIL, {path} holds {modules} modules, expected one")
    if unknown:
        sys.exit(f"vt_share: FAIL, {path} has cells of no known Vt: {', '.join(sorted(unknown)[:5])}")
    if not vts:
        sys.exit(f"vt_share: FAIL, no standard cells in {path}")
    return vts, blocks, physical


def line(label, vts):
    total = sum(vts.values())
    return (f"vt_share: {label:<22} {total:7d} cells, LVT {vts['L']:7d}, RVT {vts['R']:7d}, "
            f"SLVT {vts['SL']:7d} ({100.0 * vts['SL'] / total:.1f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--engine-master", default="tmu_engine")
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--macros", nargs="*", default=["fakeram7_2048x39", "fakeram_256x128", "pvt_sensor"])
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()

    macros = set(args.macros) | {args.engine_master}
    top, top_blocks, top_physical = count(args.top, macros)
    engine, _, engine_physical = count(args.engine, macros)
    print(f"vt_share: top {args.top}, {top_physical} fillers and taps left out")
    print(f"vt_share: engine {args.engine}, {engine_physical} fillers and taps left out")

    # Every copy of the engine counts, so the copies in the top must be exactly those expected.
    copies = top_blocks[args.engine_master]
    if copies != args.engines:
        sys.exit(f"vt_share: FAIL, the top holds {copies} instances of {args.engine_master}, expected {args.engines}")

    unit = collections.Counter(top)
    for vt, cells in engine.items():
        unit[vt] += copies * cells
    print(line("top alone", top))
    print(line("engine alone", engine))
    print(line(f"unit, {copies} engines", unit))

    share = 100.0 * unit["SL"] / sum(unit.values())
    if share > args.limit:
        print(f"vt_share: FAIL, SLVT {share:.1f}% of the cells, over {args.limit:.0f}%")
        sys.exit(1)
    print(f"vt_share: pass, SLVT {share:.1f}% of the cells, limit {args.limit:.0f}%")


if __name__ == "__main__":
    main()
