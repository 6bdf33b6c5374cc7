#!/usr/bin/env python3
"""Copy of a hand-off netlist in which one instance names a cell that no library has."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--cell", default="sg13g2_unknown_1")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

# The first buffer instance, which every routed netlist here has
lines = Path(arguments.netlist).read_text().splitlines(keepends=True)
header = re.compile(r"^(\s*)(sg13g2_buf_\w+)(\s+\\?\S+\s*\()")
number = next((number for number, line in enumerate(lines) if header.match(line)), None)
if number is None:
    sys.exit(f"no buffer instance in {arguments.netlist}")
match = header.match(lines[number])
lines[number] = header.sub(rf"\g<1>{arguments.cell}\g<3>", lines[number], count=1)

Path(arguments.output).write_text("".join(lines))
print(f"line {number + 1}: {match.group(2)} replaced by {arguments.cell} in {match.group(3).split()[0]}")
