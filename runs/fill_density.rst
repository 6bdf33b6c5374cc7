Metal fill and density
======================

The layouts of release 1.0 carried no fill, and the kit's density rules
had not been run. Run on them as they were (the kit's density deck, one
run a level), both levels missed every global metal minimum:

=========  =======  =======  =======  =======  =======  =========  =========
level      Metal1   Metal2   Metal3   Metal4   Metal5   TopMetal1  TopMetal2
=========  =======  =======  =======  =======  =======  =========  =========
tile       32.4%    11.0%    24.0%    11.8%    5.6%     0%         0%
top        30.1%    16.0%    24.1%    18.4%    10.8%    12.8%      13.0%
minimum    35%      35%      35%      35%      35%      25%        25%
=========  =======  =======  =======  =======  =======  =========  =========

Activ (37.6% and 36.0%) and GatPoly (20.6% and 21.0%) were within their
limits, so no front-end fill is made. The sign-off judges the tile's GDS on
its own, so the tile has to reach every global figure alone, top metals
included.

Tile
----

Rectangles of the kit's fill sizes, largest first, brought Metal2 to only
27.6% and Metal3 to 29.2%. The free room at least 1 um wide and 0.42 um
from any wire was 37.8% of the tile on Metal2 but 10.2% on Metal3, where
the router's horizontal wires leave no gap wide enough, so Metal3 could
not pass by fill alone. Two changes followed:

* cut fill on Metal2 and Metal3: the free room itself, cut into pieces no
  wider than 5 um and opened to 1 um, which took Metal2 to 39.2% on the
  same layout;
* bands of Metal3 kept from the router, 5.5 um of every 37.8 um, opened
  for fill in the final stage, which took Metal3 to 39.3% (cell-free
  columns for Metal2 were tried with them and dropped, since cut fill
  gave Metal2 enough without taking placement room).

The first tile sign-off with fill failed the extra rules on the fill
itself: M2Fil.a1 (446 markers), M2Fil.b (403), M3Fil.a1 (58), M3Fil.b (40)
and M4Fil.b (8), at cut corners and where two pieces met at a corner. The
fill script now drops every piece that breaks the smallest width or space
on the same checks, which cost 760 pieces of Metal2 and left it at 37.3%,
and the next sign-off's drc passed, density and extra rules included.

The tile's Metal5 is shared with the top's signals, so its fill lies in
bands on the tile's straps that the abstract blocks. The top's router
keeps only its minimum space from a blockage, and the top's fill stage
then stopped on 1,410 places where a top wire ran 0.21 um from tile fill,
so the blockage now reaches 0.5 um beyond each band. The top metals are
filled outside lanes where the top's straps cross; the straps' pitch at
the top became 30.24 um so that they cross all four tiles at the same
heights.

With fill, the tile's timing views (slow corner, extraction times 1.12,
the flow's Liberty) read the configuration read path into ``cfg_rdata`` at
-0.032 ns, and the top's sign-off failed the tile's minimum period of
6.698 ns at every tile. A nand4 of the read multiplexer drove 0.096 pF
with a 1.7 ns slew. Repair on the global routes alone moved the view to
+0.01 and -0.13 ns in two runs; an ECO stage on the extracted wires, as
the top has, with 0.2 ns and then 0.35 ns of setup in hand, gave +0.084
and +0.226 ns.

Top
---

The top fills outside the tiles and SRAMs. With the kit's 0.42 um from
its wires the fill cost the worst path 0.09 ns on one layout (-0.06 to
-0.15 ns) and with 1 um 0.06 ns, every layer still above 35%. The top's
ECO now also repairs setup, with 0.15 ns in hand for the fill.

Flat timing on the filled layouts then failed hold at the link inputs by
0.052 ns (0.046 ns without fill, so not a fill effect): it counts the
ports' delays from the mean clock arrival over the tiles' registers too,
which is about 0.27 ns ahead of the link input registers at the fast
corner. The ECO's hold repair now keeps the extra port hold uncertainty of the
earlier stages. The port uncertainty went from 0.1 ns to 0.15 ns in every
stage (flat hold -0.000 ns); 0.2 ns in every stage took so many delay
cells that the ECO's routing broke the link strip (setup -1.94 ns), so the
ECO alone uses 0.2 ns, which gave flat hold +0.039 ns (func) and +0.000 ns
(shift). With the SRAM inputs in that repair, a delay cell left an SRAM
data pin at 0.641 ns of slew against 0.595 ns; the ECO now leaves the
SRAMs to the earlier stages, and an SRAM input still over its limit after
the ECO's routing gets a buffer half way along its wire (one on the
release layout). Cutting every wire over 400 um instead took 2,518 buffers
and broke global routing.

Antenna margin of the port nets
-------------------------------

A diode stands beside every gate of a net that reaches an input port,
placed before global routing. The ECO's hold repair then changes and
moves some of those gates, and on the release layout two link input gates
(``input6837`` and ``input6860`` on ``link_data[18]`` and
``link_data[20]``, turned into delay cells and moved 240 um from their
diodes into the pair channel of links 0 and 1) read cumulative ratios of 168.5 and 198.6 against the port nets' 150
(``make strict-antenna`` fails on them; 200 is the kit's limit, which both
meet). Adding a diode after the ECO's repair beside every port-net gate
without one within 10 um took 134 diodes in the crowded link strip, and
the rerouted layout lost 1.05 to 6.5 ns of setup, in two tries. The two
gates stay a listed miss of release 1.1.

Figures
-------

Densities of the release layouts, from the sign-off's density run (drc):

=========  ======  =======  =======  =======  =======  =======  =======  =========  =========
level      Activ   GatPoly  Metal1   Metal2   Metal3   Metal4   Metal5   TopMetal1  TopMetal2
=========  ======  =======  =======  =======  =======  =======  =======  =========  =========
tile       37.9%   20.4%    43.8%    36.8%    38.3%    41.1%    38.2%    40.3%      40.2%
top        36.2%   20.7%    39.7%    38.9%    40.9%    40.4%    37.4%    44.3%      44.6%
=========  ======  =======  =======  =======  =======  =======  =======  =========  =========

Timing before and after fill on the same layouts (the sign-off's own
extraction leaves fill out, so its figures do not move):

=======================================  ================  ================
setup / hold, ns                         without fill      with fill
=======================================  ================  ================
tile, flow's extraction (nominal)        +0.49 / +0.11     +0.45 / +0.11
top, flow's extraction (x1.12 / x0.88)   +0.17 / +0.09     +0.14 / +0.09
flat timing, func, slow / fast           +0.174 / +0.054   +0.144 / +0.039
flat timing, shift, hold at fast         -0.001 (fails)    +0.000
read-back of the views, tile func        \-                +0.226 / +0.113
read-back of the views, top func         \-                +0.138 / +0.089
sign-off, tile (fill not extracted)      +0.489 / +0.130   +0.489 / +0.130
sign-off, top (fill not extracted)       +0.237 / +0.110   +0.237 / +0.110
=======================================  ================  ================
