"""TopMetal2 spacing beside wide lines, measured on a GDS."""

import argparse
import sys

import klayout.db as db


def drawing_layer(layer_map, name):
    """Layer and datatype that the kit's layer map gives for a layer's drawn nets."""
    with open(layer_map) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    sys.exit(f"tm2 spacing: FAIL, {layer_map} has no drawing layer for {name}")


def line_widths(region, dbu):
    """Widths of the rectangles in a merged region, and the count of other polygons."""
    widths = {}
    others = 0
    for polygon in region.each_merged():
        if polygon.is_box():
            box = polygon.bbox()
            width = round(min(box.width(), box.height()) * dbu, 3)
            widths[width] = widths.get(width, 0) + 1
        else:
            others += 1
    return widths, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--wide", type=float, required=True, help="a line wider than this is wide, um")
    parser.add_argument("--space", type=float, required=True, help="least space beside a wide line, um")
    parser.add_argument("--run", type=float, required=True, help="parallel run above which the space holds, um")
    parser.add_argument("--report", help="file for the figures and each violation")
    options = parser.parse_args()

    layer, datatype = drawing_layer(options.map, options.layer)
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    dbu = layout.dbu

    lines = db.Region()
    if index is not None:
        lines = db.Region(top.begin_shapes_rec(index))
    lines.merge()

    # Wide parts are what survives shrinking by half the width and growing back, as in the kit's deck
    half = int(round(options.wide / 2 / dbu))
    wide = lines.sized(-half).sized(half)

    # A run strictly longer than the limit, so one database unit is added. Shielding stays off, since
    # a wide part lies on its own line and with shielding on it hides the gap beside it. Each gap is then
    # found from both sides, so the gaps are merged before they are counted.
    pairs = lines.separation_check(
        wide, int(round(options.space / dbu)), whole_edges=False, metrics=db.Metrics.Projection,
        min_projection=int(round(options.run / dbu)) + 1, shielded=False)
    gaps = pairs.polygons().merged()

    widths, others = line_widths(lines, dbu)
    rows = [
        f"gds {options.gds}, top cell {top.name}",
        f"{options.layer} {layer}/{datatype}: {lines.count()} lines, "
        + ", ".join(f"{count} of {width:g} um" for width, count in sorted(widths.items()))
        + (f", {others} other shapes" if others else ""),
        f"wide lines (over {options.wide:g} um): {wide.count()}",
        f"violations (under {options.space:g} um beside a wide line for over {options.run:g} um): {gaps.count()}",
    ]
    for gap in gaps.each():
        box = gap.bbox()
        space = min(box.width(), box.height()) * dbu
        rows.append(f"  from ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}), "
                    f"space {space:.3f} um")
    if lines.count() == 0:
        rows.append(f"tm2 spacing: FAIL, no {options.layer} shape in the layout")
        failed = True
    else:
        failed = gaps.count() > 0
        rows.append(f"tm2 spacing: {'FAIL' if failed else 'PASS'}")

    text = "\n".join(rows) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as report:
            report.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
