Tile global-route margin
========================

The tile routes signals on Metal2 to Metal4 under its Metal5 grid, so
horizontal wires have Metal3 alone, and the lanes run west to east across
the whole width. The first placed tile reached global route with no
overflow, but a second placement seed overflowed by one track, so the
settings were compared over three seeds of the global placer
(``-random_seed`` 1 to 3), each run through ``make tile-groute`` on the
netlist of 20,521 cells. Global-route adjustments were 0.65 on Metal2 and
0.15 on Metal3 and Metal4 unless the table says otherwise.

=========================================  =========  ============  ==========  ===========
setting                                    seed       WNS placed    overflow    tightest
=========================================  =========  ============  ==========  ===========
density 0.70, Metal4 straps 210 sites      1, 2, 3    +0.56 +0.60   0, 0, 1     7.7, 7.0,
                                                      +0.53                     9.2%
density 0.65, Metal4 straps 210 sites      1, 2, 3    +0.55 +0.68   0, 0, 0     6.7, 7.3,
                                                      +0.55                     1.8%
density 0.70, Metal2 adjustment 0.55       1, 2, 3    +0.56 +0.60   1, 0, 0     7.2, 6.7,
                                                      +0.53                     8.5%
density 0.70, signals on Metal1 to Metal4  1          +0.73         196         0.7%
density 0.65, Metal4 straps 105 sites      1, 2, 3    +0.44 +0.72   2, 0, 0     7.3, 4.0,
                                                      +0.37                     2.5%
density 0.65, Metal4 straps 140 sites      1, 2, 3    +0.63 +0.54   0, 0, 0     7.6, 4.7,
                                                      +0.60                     3.9%
=========================================  =========  ============  ==========  ===========

"Tightest" is the share of the die where the global router puts demand
above what detailed routing can fill. Seeds move it between 2% and 9%, more
than any setting does, and the worst gcells sit over the configuration
read-back mux in the middle of the tile.

Routing on Metal1 relieves Metal3 but overflows Metal1 itself (196 tracks),
since the rails and cell pins leave it little room. A smaller Metal2
adjustment only moves the overflow to Metal3. Density 0.65 gave no overflow
in three seeds and no loss of slack, and was kept.

The grid was then checked for drop with ``analyze_power_grid -fed_at_ports``
at the typical corner and the default activity (about 40 mW):

=====================================  ========  ========
Metal4 straps                          VDD       VSS
=====================================  ========  ========
1.8 um, 210 sites apart                1.01%     0.61%
3.6 um, 210 sites apart                0.78%     0.71%
1.8 um, 105 sites apart                0.42%     0.30%
1.8 um, 140 sites apart                0.63%     0.43%
=====================================  ========  ========

The worst drop at 210 sites was two thirds of the tile's 1.5% share with an
activity that the testbench workloads may well exceed. Straps 105 sites apart
halved it but cost Metal2 6% of its capacity and overflowed one seed. Straps
140 sites apart keep the drop at 0.6% and routed every seed, so the grid uses
them. The drop figures are estimates; sign-off computes its own from the
workload.

Not checked: detailed routing, which decides whether the 114% to 120%
gcells are real trouble, and any seed beyond the three.
