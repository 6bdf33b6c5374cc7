==========================================
Top: outline with 55 um SRAM pair channels
==========================================

The last outline, 2,824 x 2,124 um (aspect 1.33), had its height set by the
SRAM column with 70 um pair channels. To move towards the aspect of 1.5 the
pair channels were cut to 55 um, and the whole top was floorplanned, placed
and globally routed twice on the new netlist (27,594 cells, 4,826 flops)
and the shrunk tile (1,408.8 x 491.4 um): once with the width that the 62%
floor gives, once with the width held at 1.5 times the height. Apart from the
width both runs are the same.

Height
======

A pair is two SRAMs of 136.97 um and the channel, and the gap to the next
pair is the smallest one of at least 3 um that makes the pitch a whole
number of rows::

    pair pitch  ceil((2 x 136.97 + 55 + 3) / 3.78) = 88 rows = 332.64 um, gap 3.70 um
    column      6 x 332.64 - 3.70 = 1,992.14 um

The four tiles now stack taller than the column unless their channels
shrink. With channels of three rows (11.34 um, within the 25 um allowed) the
stack is 4 x 491.4 + 3 x 11.34 = 1,999.62 um, exactly 529 rows, and that
sets the core height. With three rows of margin at each end the die is
2,022.30 um tall.

Width
=====

The top's own cells are 448,857 um2 with 4,826 flops. Their final area adds
15 um2 a flop for the scan swap and 17.5% for the tree and repair:
(448,857 + 72,390) x 1.175 = 612,465 um2. With the SRAMs (12 x 702.83 x
136.97 = 1,155,200 um2) that is 1,767,665 um2. The tiles take 4 x 1,408.8 x
491.4 = 2,769,137 um2.

Sized at 62%, the outline came out exactly at the floor after the clock
tree (62.0%, and the floorplan check failed on the rounding), so the final
area rule holds, and the outline is now sized for 63% to keep one point in
hand::

    core area   1,767,665 / 0.63 + 2,769,137 = 5,574,954 um2
    core width  5,574,954 / 1,999.62 = 2,788.0 um, so 5,809 sites = 2,788.32 um
    die         (2,788.32 + 2 x 10.08) x 2,022.30 = 2,808.48 x 2,022.30 um
    die area    5,679,589 um2 = 5.680 mm2, aspect 1.39
    utilization 1,767,665 / (2,788.32 x 1,999.62 - 2,769,137) = 63.0%

The east strip, between the tiles and the core's east edge, is 577 um wide.
Measured by the floorplan check, the top's cells and SRAMs fill 61.7% of the
core outside the tiles after placement, 62.6% after the tree and hold
repair, and 63.0% routed.

The two tries
=============

Both tries were placed and globally routed at placement, before the tree,
with the outline sized at 62%. The kept outline at 63% was routed the same
way for comparison.

=============================  ======================  ======================  ======================
                               62% floor               63%, kept               aspect 1.5
=============================  ======================  ======================  ======================
die                            2,831.04 x 2,022.30 um  2,808.48 x 2,022.30 um  3,033.60 x 2,022.30 um
die area                       5.725 mm2               5.680 mm2               6.135 mm2
aspect                         1.40                    1.39                    1.50
final utilization (estimate)   62.0%                   63.0%                   54.3%
placed utilization             60.7%                   61.7%                   53.0%
placed WNS, slow corner        +0.46 ns                +0.31 ns                +0.50 ns
WNS on global routes           +0.35 ns                +0.29 ns                +0.09 ns
edges over adjusted capacity   69, by 76 tracks        88, by 109 tracks       49, by 55 tracks
gcells over raw capacity       0                       0                       0
=============================  ======================  ======================  ======================

All three routed globally with no gcell over its raw capacity, so 55 um
pair channels are wide enough at this stage. For the outline at 62% the
router counted 69 gcell edges over the adjusted capacity by 76 tracks, all
with free tracks.

Per pair, from the congestion report of the two tries (crowded gcell edges /
tracks over the adjusted capacity):

====  ===============  ===============  ==============  ==============
pair  channel, 62%     channel, 1.5     spine, 62%      spine, 1.5
====  ===============  ===============  ==============  ==============
0     0 / 0            0 / 0            0 / 0           0 / 0
1     0 / 0            0 / 0            0 / 0           0 / 0
2     5 / 5            1 / 1            38 / 56         20 / 33
3     0 / 0            3 / 4            1 / 1           2 / 2
4     4 / 4            1 / 1            1 / 1           0 / 0
5     0 / 0            0 / 0            0 / 0           0 / 0
====  ===============  ===============  ==============  ==============

The SRAMs themselves showed none. The spot beside pair 2 is where the read
controller sits, at the middle of the column.

Choice
======

The aspect of 1.5 cannot be had at the 62% floor with this tile. The tile
shrank from 1,546 to 1,409 um wide, so the area outside it at 62% is now
smaller than a 1.5 outline of this height encloses: the 1.5 outline routes,
but at 54.3%. Holding 62% at aspect 1.5 needs a core about 1,931 um tall,
which means pair channels of about 44 um (the 46 um of the plan review was
three quarters full before local wiring) and tiles no taller than about
474 um.

The outline kept holds the floor with one point in hand, 2,808.48 x
2,022.30 um (aspect 1.39, 5.680 mm2). At exactly 62% it would be 2,831.04 um
wide (aspect 1.40). The 1.5 outline is the alternative if die cost gives way
to the aspect. That decision belongs to the architects before the outline
is frozen.

Other changes
=============

A link's 34 pins now share half of a 55 um channel mouth (26 um), so the
pins take every Metal3 track instead of every second one. The floorplan
check accepts pair channels of 50 to 80 um.

Not checked
===========

The comparison of the tries rests on global routes at placement, before
the clock tree and the hold cells. The kept outline was taken on through
detailed routing with no router violation, which is recorded with the clock
tree and routing runs. The 1.5 outline was not taken past global route.
