#!/usr/bin/env python3
"""Copy of a routed netlist or DEF with one scan chain cut at its middle flop."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist")
source.add_argument("--def", dest="def_file")
parser.add_argument("--report", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

# Middle flop of the chain
members = []
inside = False
for line in Path(arguments.report).read_text().splitlines():
    if line.startswith("chain "):
        inside = int(line.split()[1]) == arguments.chain
    elif inside:
        members.append(line.strip().replace("\\", ""))
if not members:
    sys.exit(f"chain {arguments.chain} not in {arguments.report}")
victim = members[len(members) // 2]

# In a DEF, its scan data pin taken off the previous flop's net
if arguments.def_file:
    text = Path(arguments.def_file).read_text()
    pattern = re.compile(r" \(\s*(\S+)\s+SCD\s*\)")
    cuts = [match for match in pattern.finditer(text) if match.group(1).replace("\\", "") == victim]
    if len(cuts) != 1:
        sys.exit(f"{victim}/SCD found {len(cuts)} times in {arguments.def_file}")
    Path(arguments.output).write_text(text[:cuts[0].start()] + text[cuts[0].end():])
    print(f"chain {arguments.chain} cut at flop {len(members) // 2} of {len(members)}: {victim}")
    sys.exit(0)

# In a netlist, its scan data pin tied low instead of the previous flop's output
lines = Path(arguments.netlist).read_text().splitlines(keepends=True)
header = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(victim) + r"\s*\(")
start = next((number for number, line in enumerate(lines) if header.match(line)), None)
if start is None:
    sys.exit(f"{victim} not in {arguments.netlist}")
for number in range(start, len(lines)):
    if ".SCD(" in lines[number]:
        lines[number] = re.sub(r"\.SCD\((.*?)\s*\)(?=[,)])", ".SCD(1'b0)", lines[number], count=1)
        break
    if lines[number].rstrip().endswith(");"):
        sys.exit(f"{victim} has no SCD pin")

Path(arguments.output).write_text("".join(lines))
print(f"chain {arguments.chain} cut at flop {len(members) // 2} of {len(members)}: {victim}")
