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
markers = []
for item in root.find("items").iter("item"):
    category = (item.findtext("category") or "").strip("'")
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
    markers.append((category, box, max(ratios) if ratios else None))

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


def cells_under(box):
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
for category, box, ratio in markers:
    by_category[category] = by_category.get(category, 0) + 1
    over = not arguments.survey and (ratio is None or ratio > arguments.limit)
    failed += over
    where = "no location" if box is None else "at ({:.2f}, {:.2f})-({:.2f}, {:.2f})".format(*box)
    shown = "ratio not given" if ratio is None else f"ratio {ratio:.1f}"
    print(f"{'FAIL' if over else 'MARKER'} {category} {where}, {shown}, rule limit {limits.get(category, '?')}: "
          + (", ".join(cells_under(box)) or "no cell found"))

known = [ratio for _, _, ratio in markers if ratio is not None]
if known:
    worst = max(markers, key=lambda marker: -1.0 if marker[2] is None else marker[2])
    print(f"antenna: worst ratio {worst[2]:.1f} ({worst[0]})")
summary = ", ".join(f"{count} {name}" for name, count in sorted(by_category.items())) or "none"
print(f"antenna: {len(markers)} markers ({summary}), {len(limits)} rules reported")
if arguments.survey:
    print("antenna: survey, no verdict")
    sys.exit(0)
if failed:
    print(f"antenna: FAIL, {failed} markers over {arguments.limit} or without a ratio")
    sys.exit(1)
print("antenna: PASS")
