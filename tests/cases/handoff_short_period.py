#!/usr/bin/env python3
"""Copy of a hand-off SDC with the clk_tp period cut to 3 ns, which no path of the block meets."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--sdc", required=True)
parser.add_argument("--period", default="3.0")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

text, count = re.subn(r"^(create_clock -name clk_tp -period )\S+", rf"\g<1>{arguments.period}",
                      Path(arguments.sdc).read_text(), flags=re.M)
if count != 1:
    sys.exit(f"{arguments.sdc}: {count} clk_tp clocks")

Path(arguments.output).write_text(text)
print(f"clk_tp period set to {arguments.period} ns")
