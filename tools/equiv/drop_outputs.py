#!/usr/bin/env python3
"""Copy of a netlist whose named outputs become internal wires."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--module", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
header = re.search(rf"^module {re.escape(arguments.module)}\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"{arguments.netlist}: no module {arguments.module}")

# Port list without the outputs
ports = [port.strip() for port in header.group(1).split(",")]
for port in arguments.port:
    if port not in ports:
        sys.exit(f"{arguments.netlist}: {arguments.module} has no port {port}")
kept = ",\n    ".join(port for port in ports if port not in arguments.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declarations turned into wires
for port in arguments.port:
    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", re.M)
    text, count = declaration.subn(rf"\1wire\2 {port};", text, count=1)
    if count != 1:
        sys.exit(f"{arguments.netlist}: no output declaration of {port}")

Path(arguments.output).write_text(text)
