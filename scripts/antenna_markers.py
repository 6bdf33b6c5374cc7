#!/usr/bin/env python3
"""Verdict on a KLayout antenna report: markers, the cells under each, and a limit on the ratio."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="lyrdb report of the antenna deck")
parser.add_argument("--def", dest="def_file", help="DEF of the layout, to name the cells under each marker")
parser.add_argument("--limit", type=float, default=220.0,
                    help="largest ratio that may stand; a marker whose ratio can't be read fails")
parser.add_argument("--survey", action="store_true", help="list the markers of a deck run at a lowered limit, no verdict")
parser.add_argument("--port-limit", type=float,
                    help="largest ratio on a net that reaches an input port, judged by the cell under the marker "
                         "(needs --def and --lef)")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the cells' and macros' sizes")
arguments = parser.parse_args()

try:
    tree = ElementTree.parse(arguments.report)
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna: FAIL, report not read: {error}")
    sys.exit(1)
root = tree.getroot()
if root.find("categories") is None or root.find("items") is None:
    print("antenna: FAIL, report has no categories or items section")
    sys.exit(1)

# Rule limits come from the category descriptions, and a marker's ratio from its values where the deck gives one
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
    if name and found:
        limits[name] = float(found.group(1))

cumulative = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
coordinate = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
# A deep run reports a marker inside a macro (a tile) in that cell's coordinates
top_cell = (root.findtext("top-cell") or "").strip()
markers = []
for item in root.find("items").iter("item"):
    category = (item.findtext("category") or "").strip("'")
    owner = (item.findtext("cell") or top_cell).strip()
    values = [value.text or "" for value in item.iter("value")]
    points = [(float(x), float(y)) for text in values for x, y in coordinate.findall(text)]
    properties = {}
    for text in values:
        found = re.match(r"\[#(\w+)\]\s+float:\s+(\S+)", text)
        if found:
            properties[found.group(1)] = float(found.group(2))
    # The metal rules judge the cumulative ratio up to their metal; other rules, the largest ratio given
    step = re.match(r"Ant\.[be]_(\w+)$", category)
    if step and step.group(1) in cumulative and cumulative[step.group(1)] in properties:
        ratios = [properties[cumulative[step.group(1)]]]
    else:
        ratios = [value for name, value in properties.items() if "ratio" in name or name.startswith("sum_")]
    if points:
        box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    else:
        box = None
    markers.append((category, box, max(ratios) if ratios else None, owner))

# Cells whose placement box overlaps a marker
cells = []
if arguments.def_file and markers:
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(arguments.def_file) as def_file:
        for line in def_file:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            found = component.match(line)
            if found:
                cells.append((found.group(1), found.group(2), int(found.group(3)) / units, int(found.group(4)) / units))
    if units is None:
        print(f"antenna: FAIL, no UNITS in {arguments.def_file}")
        sys.exit(1)


# Cells that a net from an input port reaches, and the cells' sizes, for the port-net limit
port_loads = set()
sizes = {}
if arguments.port_limit is not None:
    if not arguments.def_file or not arguments.lef:
        print("antenna: FAIL, the port-net limit needs --def and --lef")
        sys.exit(1)
    for path in arguments.lef:
        macro = None
        with open(path) as lef_file:
            for line in lef_file:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    with open(arguments.def_file) as def_file:
        text = def_file.read()
    pins = re.search(r"^PINS .*?^END PINS", text, re.M | re.S)
    nets = re.search(r"^NETS .*?^END NETS", text, re.M | re.S)
    if not pins or not nets:
        print(f"antenna: FAIL, no PINS or NETS section in {arguments.def_file}")
        sys.exit(1)
    inputs = set(re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+[^;]*?\+\s+DIRECTION\s+INPUT", pins.group(0), re.S))
    port_nets = 0
    for statement in nets.group(0).split(";"):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        if any(instance == "PIN" and pin in inputs for instance, pin in connections):
            port_nets += 1
            port_loads.update(instance for instance, _ in connections if instance != "PIN")
    if not inputs or not port_nets:
        print(f"antenna: FAIL, no input port or port net read from {arguments.def_file}")
        sys.exit(1)
    print(f"antenna: {port_nets} nets from {len(inputs)} input ports reach {len(port_loads)} cells")


def on_port_net(box, owner):
    """Whether the marker lies inside a cell that a net from an input port reaches; a marker inside no
    cell of known size can't be cleared, so it counts as on a port net. One inside a macro's own cell
    is on a port net only if a port net reaches an instance of that macro."""
    if owner != top_cell:
        return any(master == owner for name, master, _, _ in cells if name in port_loads)
    if box is None:
        return True
    x0, y0, x1, y1 = box
    inside = False
    for name, master, x, y in cells:
        width, height = sizes.get(master, (0.0, 0.0))
        if x <= x0 and x1 <= x + width and y <= y0 and y1 <= y + height:
            if name in port_loads:
                return True
            inside = True
    return not inside


def cells_under(box, owner):
    if owner != top_cell:
        return [f"inside {owner}"]
    if box is None:
        return []
    x0, y0, x1, y1 = box
    # A cell's origin lies within 10 um of any marker edge it touches: standard cells are smaller than that.
    # Fill cells hold no gate, and the nearest cells come first.
    centre_x = (x0 + x1) / 2.0
    centre_y = (y0 + y1) / 2.0
    near = [(abs(x - centre_x) + abs(y - centre_y), name, master) for name, master, x, y in cells
            if x0 - 10.0 <= x <= x1 and y0 - 10.0 <= y <= y1 and "fill" not in master]
    return [f"{name} ({master})" for _, name, master in sorted(near)[:4]]


failed = 0
by_category = {}
for category, box, ratio, owner in markers:
    by_category[category] = by_category.get(category, 0) + 1
    over = not arguments.survey and (ratio is None or ratio > arguments.limit)
    if not arguments.survey and arguments.port_limit is not None and not over:
        over = ratio > arguments.port_limit and on_port_net(box, owner)
    failed += over
    where = "no location" if box is None else "at ({:.2f}, {:.2f})-({:.2f}, {:.2f})".format(*box)
    shown = "ratio not given" if ratio is None else f"ratio {ratio:.1f}"
    print(f"{'FAIL' if over else 'MARKER'} {category} {where}, {shown}, rule limit {limits.get(category, '?')}: "
          + (", ".join(cells_under(box, owner)) or "no cell found"))

known = [ratio for _, _, ratio, _ in markers if ratio is not None]
if known:
    worst = max(markers, key=lambda marker: -1.0 if marker[2] is None else marker[2])
    print(f"antenna: worst ratio {worst[2]:.1f} ({worst[0]})")
summary = ", ".join(f"{count} {name}" for name, count in sorted(by_category.items())) or "none"
print(f"antenna: {len(markers)} markers ({summary}), {len(limits)} rules reported")
if arguments.survey:
    print("antenna: survey, no verdict")
    sys.exit(0)
if failed:
    limits_text = f"{arguments.limit}" if arguments.port_limit is None else \
        f"{arguments.limit}, or over {arguments.port_limit} on a net from an input port,"
    print(f"antenna: FAIL, {failed} markers over {limits_text} or without a ratio")
    sys.exit(1)
print("antenna: PASS")
