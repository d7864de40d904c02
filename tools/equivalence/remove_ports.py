#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def remove_ports(text, top, names):
    # find the top module's header
    header = re.compile(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"remove_ports: no module {top} in the netlist")
    ports = [port.strip() for port in found.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"remove_ports: {top} has no port {name}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:found.start(1)] + kept + text[found.end(1):]

    # turn each removed output into a wire, so that its drivers stay legal
    end = text.find("endmodule", found.start())
    body = text[found.start():end]
    for name in names:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)" + re.escape(name) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + name + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {name}")
    return text[:found.start()] + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST TOP OUTPUT PORT..")
    source, top, output, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(output, "w") as copy:
        copy.write(remove_ports(text, top, names))
    print(f"remove_ports: {', '.join(names)} taken off {top} in {output}")


if __name__ == "__main__":
    main()
