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

coordinate = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
markers = []
for item in root.find("items").iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    points = [(float(x), float(y)) for text in values for x, y in coordinate.findall(text)]
    ratios = [float(number) for text in values for number in re.findall(r"ratio\D*([0-9.]+)", text)]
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
    # A cell's origin lies within 10 um of any marker edge it touches: standard cells are smaller than that
    return [f"{name} ({master})" for name, master, x, y in cells
            if x0 - 10.0 <= x <= x1 and y0 - 10.0 <= y <= y1][:8]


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

summary = ", ".join(f"{count} {name}" for name, count in sorted(by_category.items())) or "none"
print(f"antenna: {len(markers)} markers ({summary}), {len(limits)} rules reported")
if arguments.survey:
    print("antenna: survey, no verdict")
    sys.exit(0)
if failed:
    print(f"antenna: FAIL, {failed} markers over {arguments.limit} or without a ratio")
    sys.exit(1)
print("antenna: PASS")
