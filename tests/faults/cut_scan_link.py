#!/usr/bin/env python3
# Deliberate test bug: one scan link between two flops of the top left open

import re
import sys

path = sys.argv[1]
with open(path) as reader:
    text = reader.read()

# Scan flops with their connections. Spare flops have their scan input tied, so only
# an input driven by another scan flop is taken as a link of a chain.
flops = list(re.finditer(r"^\s*SDFH\S*\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
outputs = {found.group(1) for flop in flops for found in re.finditer(r"\.QN\((\S+?)\)", flop.group(2))}
for flop in flops:
    link = re.search(r"\.SI\((\S+?)\)", flop.group(2))
    if link and link.group(1) in outputs:
        break
else:
    sys.exit(f"cut_scan_link: no scan flop of {path} is fed by another")

# leave the link open
start = flop.start(2) + link.start()
text = text[:start] + ".SI()" + text[start + len(link.group(0)):]
with open(path, "w") as writer:
    writer.write(text)
print(f"cut_scan_link: {link.group(0)} of {flop.group(1)} cut in {path}")
