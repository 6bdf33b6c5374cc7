#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance multiplied by one factor."""

import argparse
import shutil
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("-o", "--output", required=True)
parser.add_argument("spef")
arguments = parser.parse_args()

if arguments.factor == 1.0:
    shutil.copyfile(arguments.spef, arguments.output)
    sys.exit(0)


def scaled(text):
    return f"{float(text) * arguments.factor:.6g}"


# The values are rewritten and the unit kept, since some readers take only a plain *C_UNIT.
# Ground and coupling capacitors both end in their value, as does the total on *D_NET.
nets = 0
section = None
with open(arguments.spef) as source, open(arguments.output, "w") as target:
    for line in source:
        fields = line.split()
        if not fields:
            target.write(line)
            continue
        if fields[0] == "*C_UNIT" and fields[1:] != ["1", "PF"]:
            sys.exit(f"{arguments.spef}: unexpected {line.strip()}")
        if fields[0] == "*D_NET":
            fields[2] = scaled(fields[2])
            nets += 1
            section = None
        elif fields[0].startswith("*"):
            section = fields[0]
            target.write(line)
            continue
        elif section == "*CAP":
            fields[-1] = scaled(fields[-1])
        else:
            target.write(line)
            continue
        target.write(" ".join(fields) + "\n")

print(f"{arguments.output}: {nets} nets, capacitance times {arguments.factor}")
