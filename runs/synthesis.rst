===============
Trial synthesis
===============

This is the first synthesis of both levels at full size, with
``LANES_PER_TILE`` at 6. It was run on the RTL as it stood in the working
tree before its first commit, while the top and tile modules were still being
finished, so the figures will move a little with the RTL.

Run
===

Both levels were built with ``make synth cells``, which runs the synthesis
script of tools/ once for each level:

* ``tpg_tile`` flat, with the tile's functional constraints and its port
  drivers,
* ``tpg_top`` with the four tiles as black boxes, with the top's functional
  constraints.

Both runs use the slow corner (1.08 V, 125 C), the technology LEF for the
wire estimate, four threads and the register policy that keeps every RTL
register under its own name and polarity. Each level took under 10 s.
``make cells`` then counted the netlists with the project's cell report.

Figures
=======

=============================  ============  ==============  ===============
figure                         tpg_tile      tpg_top (own)   whole block
=============================  ============  ==============  ===============
cells                          20,521        27,933          110,017
cells without buffers          19,502        26,960          104,968
buffers                        1,019         973             5,049
area (um2)                     374,053       1,609,046       3,105,258
flops                          4,468         4,912           22,784
clock gates                    157           116             744
flops behind clock gates       98.4%         90.5%           96.7%
planned cells                  27,000        28,000          about 135,000
``cells`` in the limits        54,000        56,000
=============================  ============  ==============  ===============

The top's cells include its twelve SRAMs, which hold 1,155,200 um2 of its
area, so the top's own logic is 454,000 um2. The whole block counts the top
and four tiles. Its gating share of 96.7% is above the 90% target, and the
top alone, at 90.5%, is just above it.

The tile comes out at three quarters of its planned cell count and the whole
block at about 110,000 cells against the planned 135,000. The tile area of
0.37 mm2 is synthesis area only. The floorplan still has to add the scan
swap (about 15 um2 a flop, 0.067 mm2 for 4,468 flops) and 15 to 20% for the
clock tree and repair before it sizes the outline.

Timing
======

Two figures are given for each level, because the synthesis tool reports
two. Its own estimate of the layout (estimated wires, clock tree and port
buffers, note FLOW-040) meets the 6.666 ns clock at both levels. Its path
report, with ideal clocks and wires by fan-out alone before any repair,
shows a miss:

=============================  ============  ============
figure                         tpg_tile      tpg_top
=============================  ============  ============
slack by the layout estimate   +0.03 ns      +0.11 ns
worst slack, path report       -0.735 ns     -0.536 ns
total negative slack           -203.2 ns     -18.0 ns
=============================  ============  ============

The latest tile path by the estimate is the first half of the gain multiply
in L3, whose gain is selected by the L2 depth register::

    Path from g_lane[0].g_used.u_lane.l2_depth[0]$_DFF_PN0_/Q
           to g_lane[0].g_used.u_lane.l3_product_high[20]$_DFF_PN0_/D:
    starts at 0.041, arrives at 6.256, is needed at 6.287, slack 0.032

The path report instead puts the L7 accumulators first. The valid tag fans
out to every lane's frame-start select, and the 16-bit add and saturation
behind it is built as a long carry chain::

    Endpoint g_lane[2].g_used.u_lane.late_sum[0]$_DFF_PN0_/D, slack -0.7345
    Startpoint valid_tag[6]$_DFF_PN0_/CLK, rising edge of clk_tp
        0.2572  0.7763 v  8  0.0484  0.2468  _19594_/A -> Y (sg13g2_nand2_2)
        0.3818  1.1581 ^  8  0.0476  0.3263  _19596_/A -> Y (sg13g2_inv_1)

At the top, the path report's worst paths all run from the late fraction
register through the fraction times prompt product into the late limit
register of the tower finishing. The estimate puts a link alignment counter
first::

    Endpoint u_finish.g_tower[15].u_tower.late_limit[14]$_DFF_PP0_/D, slack -0.5359
    Startpoint u_config.late_fraction[3]$_DFF_PP0_/CLK, rising edge of clk_tp

    Path from u_align.g_link[5].u_link.expect_depth[0]$_DFF_PP0_/Q
           to u_align.g_link[3].u_link.unread_count[8]$_DFF_PP0_/D:
    starts at 0.000, arrives at 6.136, is needed at 6.245, slack 0.108

Neither figure is sign-off timing. The L7 accumulator and the late-limit
product are the paths to watch after placement. The late fraction is a
configuration register, but no multicycle exception is written for it, since
nothing in the design proves that it is stable when the product is used.

Constraint checks
=================

The early sign-off run (``signoff run --early``) was run on each synthesized
netlist. The top passed its lock, sdc, constrained and exceptions checks. It
was run once before the tile had a timing view and once after the layout had
written a slow-corner view of the placed tile. Both runs passed, and the
second one also timed the paths into the tiles.

The tile passed everything but one item. Its functional-mode bounds on the
scan ports match no path in the synthesized netlist, because the chains are
stitched only after global placement. That item stands in the pending list.
The same early run on the placed and stitched tile DEF
(``build/tile/4_place.def``) matched those bounds and passed.

The synthesis of the top warned (MAP-008) that a multiplexer in front of the
clear pins, the reset synchronizers' scan bypass, is built of gates and may
glitch when its select and an input change together. This only matters while
``scan_mode`` changes, but it is passed on to the RTL.

Not checked
===========

No equivalence check, gate-level simulation or crossing check was run on
these netlists, and the testbench did not build yet. The tiles are black
boxes in the top's timing, so no timing across the tile boundary was done
beyond the early run above.
