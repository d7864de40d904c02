#!/usr/bin/env python3
# Supply connections of a hand-off netlist

import argparse
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def log(message):
    print(f"handoff-check: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check the supply pins of a netlist written with them")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--supplies", nargs="+", required=True, help="supply ports of the top")
    parser.add_argument("--own", nargs=2, metavar=("INSTANCE", "NET"),
                        help="an instance that takes its power from NET alone, which feeds nothing else")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"{args.netlist} not readable: {error}")
    found = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        fail(f"{args.netlist} has no module {args.top}")
    ports = {port.strip() for port in found.group(1).split(",")}
    missing = [net for net in args.supplies if net not in ports]
    if missing:
        fail(f"{args.top} lacks the supply ports {missing}")

    # connections of every instance, by pin
    instances = {}
    for statement in found.group(2).split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in KEYWORDS or "(" not in words[2]:
            continue
        name = words[1].lstrip("\\")
        instances[name] = dict(re.findall(r"\.(\w+)\(\s*([^(){},\s]+)\s*\)", words[2]))
    unpowered = [name for name, pins in instances.items() if not set(pins.values()) & set(args.supplies)]
    if unpowered:
        fail(f"{len(unpowered)} instances connect no supply, first {unpowered[:3]}")
    log(f"{args.netlist}: {len(instances)} instances, every one on a supply of {' '.join(args.supplies)}")

    if args.own:
        instance, net = args.own
        if instance not in instances:
            fail(f"no instance {instance}")
        pins = instances[instance]
        others = sorted(f"{pin}({value})" for pin, value in pins.items()
                        if value in args.supplies and value not in (net, args.ground))
        if net not in pins.values() or others:
            fail(f"{instance} is powered by {others or 'nothing'}, not by {net} alone")
        shared = sorted(name for name, connections in instances.items() if name != instance and net in connections.values())
        if shared:
            fail(f"{net} also feeds {shared[:3]}")
        log(f"{args.netlist}: {instance} is powered by {net} alone, and {net} feeds nothing else")


main()
