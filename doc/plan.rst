==========================
Physical plan and clocking
==========================

Kermanshah-TPG is built as two levels. ``tpg_tile`` is a hardened partition
of six lanes and is placed four times (``u_tile_0`` to ``u_tile_3``).
``tpg_top`` holds the link inputs, the twelve SRAMs, the read controller,
the configuration path, tower finishing and the streams, and places the four
tiles as macros. This page gives the floorplan, the power grid and the
clocking, with the sizes derived from the trial synthesis.

Clocks and modes
================

==========  ===========  ===========  ==========================================
clock       func         shift        contents
==========  ===========  ===========  ==========================================
``clk_tp``  6.666 ns     40 ns        everything but the APB slave
``pclk``    20 ns        40 ns        APB slave and the pclk half of the
                                      configuration handshake
==========  ===========  ===========  ==========================================

The two clocks are asynchronous. In ``shift`` mode ``scan_en`` and
``scan_mode`` are 1, in ``func`` both are 0. Setup uncertainty is 3% of the
period and hold uncertainty 50 ps in every mode. Timing is signed off at the
kit's slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5%
OCV.

Each clock enters on the south edge. A trunk along the south margin feeds
two vertical spines, one in the channel between the SRAM column and the
tiles, and one in the east strip. The tile clock pins sit at the middle of
each tile's west edge, on the first spine. The top's tree is balanced to the
tiles' insertion delay from their timing views, and the SRAM clock pins are
clocked early against their read data registers, because the SRAM's
slow-corner clock-to-output (5.32 ns) leaves little of the period.

Two things cross between the clocks: the configuration handshake
(request, acknowledge, held address and data, held read data) and the
``clk_tp`` reset state, which the APB slave sees through a synchronizer.
``presetn`` never reaches ``clk_tp`` logic. All are listed in the sign-off
configuration.

The SRAM's fast timing view is characterized at 1.32 V and -55 C, the
standard cells' at 1.32 V and -40 C. The fast corner uses both as they are,
so SRAM hold at the fast corner is timed 15 C colder than the cells.

Size
====

``LANES_PER_TILE`` stays at 6, its largest value, which comes nearest the
planned 135,000 cells. The trial synthesis (record in ``runs/``) gave 20,521
cells for a tile and 27,933 for the top's own logic, 110,017 for the whole
block with four tiles, so the planned size is corrected to those figures and
the function is kept as it is. The lanes need fewer cells than first
estimated because each constant is muxed at the stage that uses it, with no
copies in the pipeline. The ``cells`` ceilings of the sign-off limits
(54,000 and 56,000) are unchanged.

Floorplan
=========

Sizes follow the final-area rule: synthesis area, plus 15 um2 a flop for the
scan swap, plus the growth from the clock tree and repair (first taken as
15 to 20%, then measured: 9% in the tile, 17.5% at the top), at 70% utilization
for a tile and 62% for the top's own cells and SRAMs over the area outside
the tiles. The figures come from the trial synthesis record in ``runs/``.

The SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) measures 702.83 x 136.97 um by
its LEF, 0.096 mm2, so the twelve take 1.155 mm2.

::

   west                                                                east
   +-------------------------------------------------------------------+
   | SRAM 0  (R0)   |s | tile 0 (links 0-2)                   | east   |
   | pair channel   |p |                                      | strip  |
   | SRAM 1  (MX)   |i | - - - - - - - - - - - - - - - - - - -| tower  |
   | ...            |n | tile 1 (links 3-5)                   | finish |
   |                |e | - - - - - - - - - - - - - - - - - - -| streams|
   | SRAM 10, 11    |  | tile 2, tile 3                       | APB    |
   +---------- south: clk_tp, resets, APB, scan -----------------------+

The SRAMs stand along the west edge in six facing pairs: SRAM 2p in R0 above
SRAM 2p+1 in MX, so that both pin rows (all on the macro's long bottom edge)
face one shared channel of 55 um. Links 2p and 2p+1 enter the west
edge at the mouth of that channel, and their input and read data registers
sit in it, each read data register under its DOUT pins. So the 384-bit west
bus never crosses the die. A spine channel of 100 um between the SRAM
column and the tiles carries the read address broadcast, the read
controller and the clock trunk. The four tiles stack north to south with
channels of three rows (11.34 um), each beside the three SRAMs that it
reads. The east strip
holds tower finishing, the stream registers with their pins beside the
tiles that feed them, and the APB slave and handshake near the south edge.

Outline
-------

The measured areas moved the outline from the first estimate. The tile
netlist has 20,521 cells (374,204 um2, 4,468 flops); with 15 um2 a flop for
scan and 9% for tree, repair and diodes it fills 70.9% of a core of 2,917
sites by 128 rows (1,400.2 x 483.8 um), a die of 1,408.8 x 491.4 um. The tile keeps the height
that fits beside three SRAMs and takes its width from its area.

The SRAM column sets the height. A pair is two SRAMs of 136.97 um and a
55 um channel, with the smallest gap of at least 3 um that puts the pair
pitch on the row grid::

    pair pitch  ceil((2 x 136.97 + 55 + 3) / 3.78) rows = 88 rows = 332.64 um
    column      6 x 332.64 - 3.70 = 1,992.14 um
    tile stack  4 x 491.4 + 3 x 11.34 = 1,999.62 um = 529 rows
    die height  1,999.62 + 2 x 3 rows x 3.78 = 2,022.30 um

The top's own cells and the SRAMs, at their final area, fill 63% of the
core outside the tiles, one point above the 62% floor, and that sets the
width. For the frozen netlist (462,193 um2 of own cells, 4,833 flops) the
rule gives 5,835 sites, which the flow's settings now hold fixed: a die of
2,820.96 x 2,022.30 um, 5,704,827 um2 (under the 7 mm2 limit). The routed
top fills 63.5% of the core outside the tiles (own cells 643,012 um2 and
SRAMs 1,155,200 um2 over 5,600,536 um2 of core less 2,769,137 um2 of
tiles, measured on the layout of commit 291f135).

The aspect is 1.39, short of the 1.5 that the requirements name. A die
held at 1.5 (3,033.6 x 2,022.3 um) routes as well, but its top would sit at
54% against the 62% floor, and a lower SRAM column is not possible without
channels narrower than the 55 um that already route with little spare
(record "Top: outline with 55 um SRAM pair channels"). The utilization
floor sets die cost, so it was kept and the aspect was not.

Power grid and layers
=====================

Tiles route signals on Metal1 to Metal4. Their grid is Metal1 rails,
Metal4 straps and Metal5 straps, with the power pins on Metal5. The top
routes signals up to Metal5 and may cross the SRAMs and tiles on Metal5
between their straps. Its grid is TopMetal1 and TopMetal2, and a Metal5
macro grid joins the SRAMs' Metal4 power pins. TopMetal2 lines wider than
5 um keep 5 um apart where they run side by side for more than 50 um. The
static IR drop budget of 2.5% per rail is shared out as 1.5% in the tile
and 1.0% at the top, because the drops of the two levels add.

Scan
====

Flops are swapped for scan flops after the floorplan and the chains are
stitched by location after global placement. Each tile has four chains on
its own ports. The top has four ``clk_tp`` chains and one ``pclk`` chain,
and passes the tiles' chains through to ``scan_in``/``scan_out``. No chain
mixes clocks, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage.
