#!/usr/bin/env python3
# Engine abstract: full obstructions on the signal layers

import argparse
import json
import re
import sys

# Leave M4 open this far in from the pin edge, so that the top reaches the
# pins along M4 from outside the block.
PIN_ACCESS = 0.3


def log(message):
    print(f"abstract: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Rewrite the obstructions of the engine abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    plan = json.load(open(args.plan))
    _, _, width, height = plan["die"]
    gap_low, gap_high = plan["gap"]
    pin_edge = plan["pin_edge"]

    found = re.search(r"^\s*OBS\b.*?^\s*END\s*$", text, re.S | re.M)
    if not found:
        log("error: no OBS section in the abstract")
        sys.exit(1)

    # whole die on each signal layer, less the pin access strip on M4
    lines = ["  OBS"]
    for layer in args.layers:
        lines.append(f"    LAYER {layer} ;")
        if layer == "M4":
            if pin_edge != "east":
                log("error: the pins must be on the east edge")
                sys.exit(1)
            inner = width - PIN_ACCESS
            lines.append(f"      RECT 0 0 {inner:.3f} {height:.3f} ;")
            lines.append(f"      RECT {inner:.3f} 0 {width:.3f} {gap_low:.3f} ;")
            lines.append(f"      RECT {inner:.3f} {gap_high:.3f} {width:.3f} {height:.3f} ;")
        else:
            lines.append(f"      RECT 0 0 {width:.3f} {height:.3f} ;")
    lines.append("  END")
    text = text[:found.start()] + "\n".join(lines) + text[found.end():]

    # keep the supply pins' shapes inside the die
    def clip(match):
        x1, y1, x2, y2 = [float(v) for v in match.group(1).split()]
        x1, x2 = max(x1, 0.0), min(x2, width)
        y1, y2 = max(y1, 0.0), min(y2, height)
        return f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"
    text = re.sub(r"RECT\s+([-\d. ]+?)\s*;", clip, text)

    with open(args.out, "w") as handle:
        handle.write(text)
    log(f"wrote {args.out}: obstructions on {', '.join(args.layers)}, pins reached on M4 in the gap")


if __name__ == "__main__":
    main()
