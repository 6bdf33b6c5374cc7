#!/usr/bin/env python3
"""Copy of a hand-off SPEF without the parasitics of one loaded net."""

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--spef", required=True)
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

# The first net whose connections include a cell input
text = Path(arguments.spef).read_text()
names = {}
start = text.index("*NAME_MAP")
for line in text[start:text.index("*D_NET")].splitlines()[1:]:
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*"):
        names[fields[0]] = fields[1]

position = text.index("*D_NET")
while position >= 0:
    end = text.index("*END", position) + len("*END\n")
    block = text[position:end]
    if any(line.startswith("*I ") and line.split()[2] == "I" for line in block.splitlines()):
        break
    position = text.find("*D_NET", end)
else:
    sys.exit(f"no loaded net in {arguments.spef}")

net = block.split()[1]
Path(arguments.output).write_text(text[:position] + text[end:])
print(f"net {names.get(net, net)} removed")
