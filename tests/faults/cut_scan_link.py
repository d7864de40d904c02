#!/usr/bin/env python3
# Deliberate test bug: the scan input of one flop of the top left open

import re
import sys

path = sys.argv[1]
with open(path) as reader:
    text = reader.read()

# the first scan flop of the netlist, up to the end of its connections
flop = re.search(r"^\s*SDFH\S*\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"cut_scan_link: no scan flop in {path}")
link = re.search(r"\.SI\([^)]*\)", flop.group(2))
if not link:
    sys.exit(f"cut_scan_link: {flop.group(1)} has no scan input")
start = flop.start(2) + link.start()
text = text[:start] + ".SI()" + text[start + len(link.group(0)):]
with open(path, "w") as writer:
    writer.write(text)
print(f"cut_scan_link: {link.group(0)} of {flop.group(1)} cut in {path}")
