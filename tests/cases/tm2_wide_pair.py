"""TopMetal2 lines for the spacing check: one pair breaks the rule, the others stand just inside it."""

import sys

import klayout.db as db

# TopMetal2 drawing in the kit's layer map
TOPMETAL2 = (134, 0)

# (x, y, width, length) in um, lines running upward
LINES = [
    # Two 6 um lines 4 um apart over 60 um: the one violation
    (0.0, 0.0, 6.0, 60.0),
    (10.0, 0.0, 6.0, 60.0),
    # The same pair over only 40 um
    (100.0, 0.0, 6.0, 40.0),
    (110.0, 0.0, 6.0, 40.0),
    # 6 um lines 5 um apart over 60 um
    (200.0, 0.0, 6.0, 60.0),
    (211.0, 0.0, 6.0, 60.0),
    # 4 um straps 4 um apart over 60 um, as in the top's grid
    (300.0, 0.0, 4.0, 60.0),
    (308.0, 0.0, 4.0, 60.0),
]

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_wide_pair")
layer = layout.layer(*TOPMETAL2)
for x, y, width, length in LINES:
    cell.shapes(layer).insert(db.DBox(x, y, x + width, y + length))
layout.write(sys.argv[1])
