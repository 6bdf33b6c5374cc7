#!/usr/bin/env python3
"""Ties the reset pins of the top's two reset synchronizers high in a netlist copy.

The four-state check must fail on the copy, since no clk_tp or pclk register then leaves
its unknown start state through a reset.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
tied = 0


def tie(match):
    global tied
    tied += 1
    return re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(0))


text = re.sub(r"sg13g2_dfrbp\w*\s+\\u_reset_sync_(?:tp|p)\.\S+\s*\(.*?\);", tie, text, flags=re.S)
if tied == 0:
    sys.exit(f"{source}: no reset synchronizer flop found")
open(target, "w").write(text)
print(f"{target}: reset pins of {tied} reset synchronizer flops tied high")
