#!/usr/bin/env python3
"""Whether a merged GDS holds a block exactly as drawn in the block's own GDS, layer by layer."""

import argparse
import sys

import klayout.db as db


# The regions read their layout lazily, so every layout is kept for the run
layouts = []


def shapes(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"gds_cell_match: no cell {cell_name} in {path}")
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region
    return regions


parser = argparse.ArgumentParser()
parser.add_argument("merged")
parser.add_argument("block")
parser.add_argument("--cell", required=True)
parser.add_argument("--other", help="a GDS of the same block that the merged one must not match")
args = parser.parse_args()

merged = shapes(args.merged, args.cell)
block = shapes(args.block, args.cell)
differing = sorted(key for key in set(merged) | set(block)
                   if key not in merged or key not in block or not (merged[key] ^ block[key]).is_empty())
print(f"gds_cell_match: {args.cell} in {args.merged}: {len(merged)} layers, {len(differing)} differ from {args.block}")
for key in differing[:10]:
    print(f"  layer {key[0]}/{key[1]} differs")
if differing:
    sys.exit(1)
if args.other:
    other = shapes(args.other, args.cell)
    changed = [key for key in set(merged) | set(other)
               if key not in merged or key not in other or not (merged[key] ^ other[key]).is_empty()]
    print(f"gds_cell_match: {len(changed)} layers differ from {args.other}")
    if not changed:
        sys.exit(1)
