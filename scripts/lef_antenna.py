#!/usr/bin/env python3
"""Antenna figures of a block's LEF: every signal pin must give its partial metal area, an input its gate or
diffusion area and an output its diffusion area. Prints what the chip's routing may add to each kind of pin."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef", help="the block's abstract LEF")
parser.add_argument("--ratio", type=float, default=200.0, help="the kit's cumulative metal to gate area limit")
parser.add_argument("--unread", nargs="*", default=[],
                    help="input pins that nothing inside reads (patterns with *), which have no antenna figures")
arguments = parser.parse_args()

try:
    text = open(arguments.lef).read()
except OSError as error:
    print(f"lef antenna: FAIL, {error}")
    sys.exit(1)

pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
if not pins:
    print(f"lef antenna: FAIL, no pin read from {arguments.lef}")
    sys.exit(1)


def total(body, keyword):
    return sum(float(value) for value in re.findall(rf"^\s*{keyword}\s+([0-9.]+)", body, re.M))


import fnmatch

missing = []
kinds = {}
unread = []
for name, body in pins:
    use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
    direction = direction.group(1) if direction else "?"
    if direction == "INPUT" and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.unread):
        if re.search(r"^\s*ANTENNA", body, re.M):
            missing.append(f"{name}: listed as unread but has antenna figures")
        else:
            unread.append(name)
        continue
    metal = total(body, "ANTENNAPARTIALMETALAREA")
    gate = total(body, "ANTENNAGATEAREA")
    diffusion = total(body, "ANTENNADIFFAREA")
    lacking = []
    if metal == 0.0:
        lacking.append("partial metal area")
    if direction == "INPUT" and gate == 0.0 and diffusion == 0.0:
        lacking.append("gate or diffusion area")
    if direction == "OUTPUT" and diffusion == 0.0:
        lacking.append("diffusion area")
    if direction not in ("INPUT", "OUTPUT"):
        lacking.append(f"a known direction (has {direction})")
    if lacking:
        missing.append(f"{name}: no {', '.join(lacking)}")
        continue
    # An output's or a protected input's diffusion takes the net's charge; an unprotected input allows the
    # kit's ratio on its gate area, less the metal that the block already put on it
    if diffusion > 0.0:
        kind = f"{direction.lower()} with diffusion"
        room = None
    else:
        kind = f"{direction.lower()} gate only"
        room = arguments.ratio * gate - metal
    entry = kinds.setdefault(kind, [])
    entry.append((name, gate, diffusion, metal, room))

for line in missing[:20]:
    print(f"lef antenna: {line}")
for kind, entries in sorted(kinds.items()):
    gates = [gate for _, gate, _, _, _ in entries]
    diffusions = [diffusion for _, _, diffusion, _, _ in entries]
    metals = [metal for _, _, _, metal, _ in entries]
    summary = (f"lef antenna: {len(entries)} {kind} pins, gate area {min(gates):.3f}-{max(gates):.3f} um2, "
               f"diffusion {min(diffusions):.3f}-{max(diffusions):.3f} um2, partial metal "
               f"{min(metals):.2f}-{max(metals):.2f} um2")
    rooms = [room for _, _, _, _, room in entries if room is not None]
    if rooms:
        tightest = min(entries, key=lambda entry: entry[4])
        summary += f", room for chip metal at ratio {arguments.ratio:.0f} from {min(rooms):.1f} um2 ({tightest[0]})"
    print(summary)
if unread:
    print(f"lef antenna: {len(unread)} unread input pins without figures: {' '.join(unread)}")
if missing:
    print(f"lef antenna: FAIL, {len(missing)} signal pins without their antenna figures")
    sys.exit(1)
print(f"lef antenna: PASS, {sum(len(entries) for entries in kinds.values())} signal pins")
