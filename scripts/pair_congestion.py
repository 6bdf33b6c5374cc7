#!/usr/bin/env python3
"""Global route overflow of the top summed per SRAM pair: the pair channel, the two SRAMs, and the stretch of
spine beside the pair, from the router's congestion report and the placed DEF."""

import argparse
import re
import sys


def macros(def_path):
    """SRAM placements as (link, x, y, orientation) in um."""
    units = None
    found = []
    pattern = re.compile(r"-\s+u_align\.g_link\\\[(\d+)\\\]\.u_link\.u_sram\.u_macro\s+\S+\s+"
                         r"\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = pattern.search(line)
            if match:
                found.append((int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None or len(found) != 12:
        sys.exit(f"pair_congestion: {def_path} gives {len(found)} SRAMs and units {units}, expected 12")
    return [(link, x / units, y / units, orient) for link, x, y, orient in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--sram-width", type=float, default=702.83)
    parser.add_argument("--sram-height", type=float, default=136.97)
    parser.add_argument("--spine", type=float, required=True, help="spine width in um")
    args = parser.parse_args()

    placed = macros(args.def_path)
    pairs = []
    for pair in range(6):
        upper = [m for m in placed if m[0] == 2 * pair][0]
        lower = [m for m in placed if m[0] == 2 * pair + 1][0]
        x0 = min(upper[1], lower[1])
        y_low = min(upper[2], lower[2])
        y_high = max(upper[2], lower[2]) + args.sram_height
        channel = (min(upper[2], lower[2]) + args.sram_height, max(upper[2], lower[2]))
        pairs.append((pair, x0, y_low, y_high, channel))

    sums = {(pair, area): [0, 0] for pair in range(6) for area in ("channel", "srams", "spine")}
    text = open(args.congestion).read()
    items = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if not items and text.strip():
        sys.exit("pair_congestion: no congestion item could be read from the report")
    for congestion, x0, y0, x1, y1 in items:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        for pair, px, y_low, y_high, channel in pairs:
            if not y_low <= y <= y_high:
                continue
            if px <= x <= px + args.sram_width:
                area = "channel" if channel[0] <= y <= channel[1] else "srams"
            elif px + args.sram_width < x <= px + args.sram_width + args.spine:
                area = "spine"
            else:
                continue
            sums[(pair, area)][0] += 1
            sums[(pair, area)][1] += int(congestion)
    print("pair  channel edges / tracks  SRAMs edges / tracks  spine edges / tracks")
    for pair in range(6):
        cells = [f"{sums[(pair, area)][0]:5d} / {sums[(pair, area)][1]:5d}" for area in ("channel", "srams", "spine")]
        print(f"{pair:4d}  {cells[0]:>20}  {cells[1]:>18}  {cells[2]:>18}")


if __name__ == "__main__":
    main()
