Top: outline at 1.5:1
=====================

The frozen die area, 5,704,827 um2, was reshaped from 2,820.96 x 2,022.30 um
(aspect 1.39) to about 1.5:1. At that area a 1.5 die is about
2,925 x 1,950 um, so the core is 509 rows tall with the three rows of
margin kept at each end. Two things had to shrink to fit it: the tile,
which went from 128 to 123 rows of core and grew wider to keep its area,
and the SRAM pair channels, which went from 55 to 43.5 um (pair pitch 85
rows). The derivation is in the physical plan (Outline). All runs below
read the frozen netlist (29,270 cells) and the tile laid out at its new
shape, and were taken to global route on four threads.

Tile at 123 rows
================

The tile flow gave 3,036 sites (die 1,465.92 x 472.5 um) from the same
final-area rule, and routed with no router violation: utilization 70.2%
after the tree, setup +0.53 ns and hold +0.04 ns in the flow's final
timing over both modes. The pins still fit their lane slots.

What the channel holds
======================

On the last outline each 55 um pair channel held about 23,000 um2 of
cells: the 64 read data registers (about 3,900 um2), input and holding
registers of both links (8,000 to 9,000 um2 with their muxes), about 500
tie cells, one for each tied SRAM pin (3,700 um2), and hold delay cells.
Only the read data registers and the ties must sit there. At 43.5 um the
channel has about 100 tracks on each of Metal3 and Metal5, against about
100 wires at the worst cut (write data, address and enables of two SRAMs
coming in, read data going out, with bit-sliced pins).

Attempts
========

Congestion is counted as the router's gcell edges over the adjusted
capacity and the tracks by which they are over. None of the runs that
finished global routing had a gcell over its raw capacity.

===  ==========  ========================  ===========  ===========  =================  ============  ==========
run  link strip  held in the strip         ties         placed WNS   edges / tracks     global route  global
                                                                     over adjusted      WNS, hold     route
===  ==========  ========================  ===========  ===========  =================  ============  ==========
1    none        \-                        one a pin    -0.09        7,622 / 15,246     +0.02, -0.03  finished
2    60 um       \-                        one a pin    +0.58        4,304 / 6,952      -0.18, +0.09  finished
3    60 um       nothing                   one a pin    -0.91        7,575 / 14,514     -0.10, +0.01  finished
4    110 um      nothing                   one a pin    +0.57        5,032 / 8,718      +0.01, +0.05  finished
5    110 um      clock gates (51)          one a pin    -0.00        1,747 / 3,032      +0.31, +0.07  finished
6    110 um      clock gates (51)          shared by 8  +0.44        2,348 / 4,723      -0.35, +0.01  finished
7    110 um      all link and read         shared by 8  -2.95        \-                 \-            failed
                 controller flops (1,541)
8    110 um      input registers (420)     shared by 8  +0.60        - / 8,068          +0.39, +0.06  finished
9    110 um      nothing                   shared by 8  +0.15        5,190 / 9,613      +0.22, +0.02  finished
10   110 um      clock gates (51)          one a pin    -0.05        2,089 / 3,680      +0.20, +0.02  finished
===  ==========  ========================  ===========  ===========  =================  ============  ==========

Run 1 kept the link pins at the channel mouths with the SRAMs at the west
edge. The others spread each link's pins over 100 um of the west edge
beside its channel and moved the SRAM column east by the strip's width.
In run 6 the repair split the shared ties again (it added 2,652), so in
runs 7 to 9 they were kept from the repair. Run 8's router summary line
was not printed; the tracks are its total congestion figure. Run 10 is
run 5 with the settings as committed (the strip's cells chosen after the
scan swap); its small difference from run 5 comes from that order.

What the runs show:

* A strip between the link pins and the SRAMs is what makes the narrow
  channels route: without it (run 1) every link's wires crowd the mouth.
* Holding all the link and read controller flops in the strip (run 7)
  puts 4,261 nets across the strip's east edge, where the router counts
  3,573 tracks, and setup falls to -2.95 ns at placement,
  because the write decision waits for the read controller and the drop
  decision of all twelve links.
* Sharing tie cells saves about 3,000 um2 a channel, but each shared tie
  then needs a wire along the crowded channel, where a tie of its own sits
  at its pin. Runs 8 and 9 were more crowded than runs 10 and 4.
* Holding just the clock gates of the links and the read controller in
  the strip (runs 5 and 10) gave the least crowding and the best slack of
  all, against run 4 without them. The link registers themselves fell in
  the same places in runs 4 and 5 (input registers about 11,400 um2 in
  the channels and 13,000 um2 in the spine, holding registers about
  21,700 and 27,000 um2), so the gain lies in where the gates, their
  gated nets and the buffers went. That was not traced further.

Kept on the frozen netlist
==========================

Run 10's settings: pair channels of 43.5 um, a 110 um link strip with the
links' and the read controller's clock gates held in it, a tie cell for
each tied pin, die 2,919.84 x 1,946.70 um (5,684,012 um2, aspect 1.50).
Runs 5 and 10 were both taken through detailed routing with no router
violation. Run 5's final timing in the flow was setup +0.590 ns and hold
+0.062 ns over both corners.

With the changed RTL
====================

The RTL then changed for the latency after a loss (physical plan, Latency
after a loss), and the kept settings were laid out again on each new
netlist. Runs 11 to 13 used 43.5 um channels, the others the gap and
channel given. "Repair" is the repair of slew, setup and hold on the
global routes, which the flow did not do before run 13.

===  ======================  ============  =======  ==================  =================  ==========================
run  RTL                     gap, channel  repair   edges / tracks      global route WNS   detailed route, final
                                                    over adjusted       before, after
                                                                        repair
===  ======================  ============  =======  ==================  =================  ==========================
11   port-B drain            3.86, 43.5    none     - / 13,453          -1.53              stopped at 1,818 router
                                                                                           violations
12   wait and drop           3.86, 43.5    none     2,928 / 5,986       -2.82              routed; setup -1.744,
                                                                                           hold -0.006 (gate failed)
13   wait and drop           3.86, 43.5    all      2,928 / 5,986       -2.82, -1.05       stopped at 1,565 router
                                                                                           violations
14   wait and drop           3.86, 43.5    setup    2,928 / 5,986       -2.82, -1.34       stopped
15   wait and drop           0.06, 47.3    setup    5,714 / 9,158       +0.33, +0.24       6,720 spacing violations
                                                                                           between pairs
16   wait and drop           0.06, 47.3    all      5,714 / 9,158       +0.33, +0.23       same
17   wait and drop           0.56, 46.8    setup    5,941 / 9,784       +0.11, +0.37       routed; +0.347, +0.046
18   wait and drop           0.56, 46.8    all      5,941 / 9,784       +0.11, +0.37       routed; +0.307, +0.117
19   wait and drop           1.96, 45.4    all      7,157 / 13,067      -0.03, +0.38       routed; +0.497, +0.089
===  ======================  ============  =======  ==================  =================  ==========================

In runs 12 to 14 the worst paths were the write data into port A: the
data mux stands with the holding registers, in the spine or at the
channel's east end, and its output reaches pins up to 700 um away on weak
cells, behind hold delay cells that the router found no room for near the
pins (the hold repair found the rows packed where 91 of its fixes
wanted their cells).
Repair on the global routes mended the drive, but the channel was then too
full to route. Every micron of channel counts here, and the gap between
pairs was the only height left to give: the tile stack already fills the
core. The gap cannot go below 1.8 um, since the SRAMs' NWell reaches their
edge (kit rule NW.b1, 1.8 um between NWells of different nets, and NW.b,
0.62 um on one net); at 0.06 um the router's own check found the metal
too close, and 0.56 um would break NW.b. Run 19's gap of 1.96 um gives a
45.4 um channel, one row more of core (510 rows, die 2,919.84 x
1,950.48 um, 5,695,073 um2, aspect 1.497), and passed with the repair on
the global routes.

Not checked here
================

Runs 1 to 10 read the frozen netlist. Congestion was judged by the
router's counts and the worst paths, not from a congestion picture. The
DRC of the kit's decks on the kept layout is part of the sign-off runs; the
gaps of runs 15 to 18 were not taken to it.
