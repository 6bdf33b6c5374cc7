#!/usr/bin/env python3
"""Whether two abstracts of one block are the same, pin by pin, whatever order their pins come in."""

import re
import sys


def blocks(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(2)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return pins, rest


first_pins, first_rest = blocks(sys.argv[1])
second_pins, second_rest = blocks(sys.argv[2])
differing = sorted(name for name in set(first_pins) | set(second_pins) if first_pins.get(name) != second_pins.get(name))
print(f"lef_same: {len(first_pins)} and {len(second_pins)} pins, {len(differing)} differ, "
      f"rest {'same' if first_rest == second_rest else 'differs'}")
for name in differing[:10]:
    print(f"  pin {name} differs")
if differing or first_rest != second_rest or not first_pins:
    sys.exit(1)
