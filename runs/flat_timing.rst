=========================================================
Flat timing, clock spread and TopMetal2 spacing
=========================================================

The levels are signed off one at a time, and the top is timed against the
tile's Liberty view. These three checks cover what that leaves out. They ran
on the routed tile and top that stood in the build folder, without rebuilding
either (``make -o`` on the final DEFs and the top's GDS)::

    make flat-timing clock-spread tm2-spacing
    make flat-timing-negative clock-spread-negative tm2-spacing-negative

All six passed, the negative ones by seeing their check fail. The whole set
takes about 25 s, of which each flat session is about 7 s.

How the flat sessions are made
==============================

Each session runs in the layout tool with one corner loaded. It reads the
tile's final netlist and the top's, links the top so that the four
``u_tile_N`` instances stay hierarchical, reads the top's SPEF and the tile's
SPEF once for each copy with ``read_spef -path u_tile_N``, and applies the
top's drivers and mode SDC with propagated clocks. A session stops with
``FLAT TIMING FAIL: missing input`` when a file is missing, an instance does
not link as hierarchy, or a driver with loads has no parasitics. The only
drivers left unannotated are the SRAMs' unused port A read data and six of
the top's clock leaf buffers, none of which has a load.

The flows extract each level once with the kit's nominal rules. The copies
used here scale the capacitance unit to 1.12 at the slow corner and 0.88 at
the fast one, as the sign-off does with the same extraction. This matters:
on the unscaled SPEFs the slow functional setup WNS read +0.51 ns, against
+0.22 ns scaled.

Timing
======

No path fails in any mode or corner.

======  ======  =============  ============  ============  ===========
mode    corner  setup WNS, ns  setup TNS     hold WNS, ns  hold TNS
======  ======  =============  ============  ============  ===========
func    slow    +0.219         0             +0.281        0
func    fast    +2.857         0             +0.049        0
shift   slow    +0.612         0             +0.281        0
shift   fast    +4.495         0             +0.049        0
======  ======  =============  ============  ============  ===========

Worst path of each class in functional mode, setup at slow and hold at
fast. The register and pin names are shortened here, and
``build/flat/MODE_CORNER/paths.rpt`` has each path in full.

========================  =======  ======  ===========================================================
class                     setup    hold    worst setup path
========================  =======  ======  ===========================================================
inside a tile             +0.318   +0.052  u_tile_3 read_addr[1] -> cfg_rdata[27]
tile to top               +0.365   +0.127  u_tile_0 cfg_rdata[24] -> u_config.read_data[24]
top to tile, read data    +0.219   +0.307  g_link[4] read_word[0] -> u_tile_1 lane 2 hit[0]
top to tile, config       +0.842   +0.307  u_config.cfg_addr[1] -> u_tile_0 lane 2 word gate
top to tile, reset        +0.866   +0.766  u_reset_sync_tp.stage2 -> u_tile_2 lane 3 RESET_B (recovery)
SRAM read                 +0.541   +1.588  g_link[8] SRAM B_DOUT[16] -> read_word[16]
into SRAM                 +0.570   +0.180  u_read_ctrl.enabled[8] -> g_link[5] SRAM A_MEN
inside the top            +0.416   +0.132  u_config.deep_shift[1] -> tower 23 deep_et[0]
input ports               +1.358   +0.049  link_valid[1] -> g_link[1] input clock gate
output ports              +1.935   +0.096  g_stream[0] data_register[18] -> stream_data[18]
========================  =======  ======  ===========================================================

The worst setup path of the whole block crosses a tile's edge. The top's own
sign-off record gives +0.22 ns for a read data register into tile 1's sample
pin, timed against the tile's view. Flat timing finds the same path, carried
on to the lane's ``hit`` register inside the tile, at +0.219 ns, so the
tile's view and the top's budget for ``in_*`` agree with the flat figure.

The worst hold path at the fast corner is a port path,
``link_data[285]`` into its input register (+0.049 ns). The port delays
count from the mean register arrival, which in a flat session includes the
tiles' registers. These arrive 0.05 to 0.07 ns ahead of the top's at the fast
corner, so the reference moves earlier and the port's hold reads a little
tighter than at the top alone. The hold of the tiles' scan ports is false in
functional mode, and in shift mode their worst hold is +0.199 ns
(``scan_in[15]`` into tile 3).

Clock spread
============

Arrivals of ``clk_tp`` at every register clock pin and SRAM clock pin,
midway between the early and the late arrival, functional mode:

==========  =====  ========================  ========================  ============
level       sinks  slow min / max / mean     fast min / max / mean     inside tile
==========  =====  ========================  ========================  ============
top         4,736  2.036 / 2.301 / 2.119     0.849 / 0.943 / 0.892
SRAM        24     1.614 / 1.955 / 1.860     0.669 / 0.819 / 0.780
u_tile_0    4,468  1.969 / 2.083 / 2.028     0.796 / 0.862 / 0.838     1.443 / 0.583
u_tile_1    4,468  1.963 / 2.077 / 2.022     0.792 / 0.858 / 0.834     1.442 / 0.583
u_tile_2    4,468  1.947 / 2.061 / 2.006     0.777 / 0.843 / 0.819     1.442 / 0.582
u_tile_3    4,468  1.955 / 2.070 / 2.014     0.786 / 0.852 / 0.828     1.442 / 0.583
==========  =====  ========================  ========================  ============

The last column is slow / fast. The SRAMs' clock pins are moved ahead of
their read data registers on purpose. The insertion delay inside a tile,
from the first buffer on its ``clk_tp`` to the mean register, is 1.44 ns at
slow, the same as the 1.44 ns that the tile's slow view gives for its clock
tree at the smallest input slew. The top's tree was balanced to that figure,
and the top's registers end 0.09 to 0.11 ns after the tiles' on average at
slow, and 0.05 to 0.07 ns at fast.

For the pairs that exchange data across a tile's edge, each endpoint behind
a tile's data pins is taken with its worst setup path, and its skew is the
capture register's arrival less the launch register's:

==============  ======  ====================  ====================
direction       pairs   slow min / max, ns    fast min / max, ns
==============  ======  ====================  ====================
top to tile     11,692  -0.247 / -0.026       -0.134 / -0.031
tile to top     1,209   +0.042 / +0.243       +0.042 / +0.122
==============  ======  ====================  ====================

The bound is 0.3 ns. The sign-off's clock check holds a level's port
registers within the larger of 2% of the period and 0.3 ns of its mean, or
3% and 0.5 ns on a level with macros. Every pair here has one register on a
tile's port path, so it is held to the tile's 0.3 ns and not the top's
0.5 ns. The largest pair is 0.247 ns at slow, from
``u_config.cfg_read`` to ``u_tile_2/read_pending``, so the check passes with
53 ps to spare. Shift mode gives the same figures.

TopMetal2 spacing
=================

The check reads the top's merged GDS, takes TopMetal2 (134/0 in the kit's
layer map) from every cell, and finds the gaps under 5 um beside a part of a
line wider than 5 um that run for more than 50 um::

    TopMetal2 134/0: 66 lines, 66 of 4 um
    wide lines (over 5 um): 0
    violations (under 5 um beside a wide line for over 50 um): 0
    tm2 spacing: PASS

The grid's TopMetal2 straps are 4 um wide, so no wide line exists and the
rule cannot apply yet. KLayout's separation check with shielding found
nothing in the test case, because the wide part of a line lies on the line
itself, so the script measures without shielding and merges each gap that
both sides report.

Cases that must fail
====================

=============================================  ===================================================
case                                           result
=============================================  ===================================================
tile 1's clock 1.5 ns late (an assigned        ``timing: FAIL``, setup -0.260 ns, hold -1.074 ns;
delay on its clock net)                        ``clock spread: FAIL``, largest pair 1.426 ns
a tile's parasitics file missing               ``FLAT TIMING FAIL: missing input``, exit 1
tile 3's parasitics left out                   24,191 loaded nets without parasitics, exit 1
two 6 um TopMetal2 lines 4 um apart over       one violation, exit 1; the same pair over 40 um,
60 um                                          a pair 5 um apart and 4 um straps not flagged
=============================================  ===================================================

Not checked
===========

The typical corner was not timed flat. The clock spread covers ``clk_tp``
only, since ``pclk`` never crosses into the tiles. The corner parasitics are
the nominal extraction scaled, not extractions with the kit's max and min
rules, and crosstalk is not analysed. Six of the top's clock leaf buffers
(``clkbuf_leaf_50``, ``51`` and ``60`` to ``63``) drive no load. They do not
change timing, but they cost area and clock power.
