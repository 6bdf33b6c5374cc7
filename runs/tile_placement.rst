Tile floorplan and placement
============================

The tile went from the synthesized netlist to a global route with
``make tile-groute``: floorplan with pins and rows, scan swap, power grid,
timing-driven global placement, chain stitching, port buffers, repair,
detailed placement and global route. Constraints were the functional mode
and the port drivers, at the slow corner with 5% derates and 0.2 ns of setup
uncertainty, ideal clocks. The whole chain takes about 20 s on four threads.

Outline
-------

The outline follows the final area from the netlist of 20,521 cells
(4,468 registers). The height is held at 128 rows so that four tiles and
three 25 um channels fit beside the column of six SRAM pairs (about
2,064 um), and the width follows the area.

============================================  ==============
item                                          value
============================================  ==============
synthesis area                                374,204 um2
scan swap, 4,468 flops at 15 um2              67,020 um2
clock tree and repair, 18%                    79,420 um2
final area                                    520,644 um2
core at 70%                                   743,800 um2
core, 128 rows of 3,203 sites                 1,537.4 x 483.8 um
die, margin of one row and nine sites         1,546.1 x 491.4 um
============================================  ==============

The first plan had 2,040 x 490 um for a tile of 27,000 cells. The netlist
is a quarter smaller, so the tile is narrower (aspect 3.1 instead of 4.2)
and the die width shrinks with it, while the height still matches the
SRAM column.

The outline was later narrowed to 2,917 sites, once the clock tree had
shown that 18% was too much (see the record of the tile's clock tree and
route).

Results
-------

The first run placed at density 0.70 with Metal4 straps 210 sites apart on
the netlist of 20,324 cells. The second is the present setting (density 0.65,
straps 140 sites apart, see the record on global-route margin) on the netlist
of 20,521 cells.

=========================  ============  =============
figure                     first run     present
=========================  ============  =============
cell area placed           459,212 um2   460,870 um2
utilization at placement   61.9%         62.0%
WNS placed                 +0.63 ns      +0.63 ns
TNS placed                 0             0
WNS at global route        +0.63 ns      +0.62 ns
global-route overflow      0             0
tightest area              119%, 6.6%    114%, 7.6%
static drop, VDD and VSS   not run       0.63%, 0.43%
=========================  ============  =============

The tightest area is the router's estimate of demand over what detailed
routing can fill in its worst gcell, with the share of the die above 100%.
The drop is ``analyze_power_grid -fed_at_ports`` at the typical corner with
the tool's default activity (39 mW), so it is an estimate only.

Scan: 4,468 flops were swapped and stitched into four chains of 1,117 flops.
Each chain was traced from its ``scan_in`` port to its ``scan_out`` port
through the buffers and inverter pairs that repair added. Port buffers went
on 146 inputs and 331 outputs, and ``scan_en`` got its own tree.

Worst paths
-----------

::

  read_select  -> cfg_rdata[9]                     +0.63 ns
  l2_depth[1]  -> l3_product_low[14]  (lane 2)     +0.65 ns
  l2_depth[0]  -> l3_product_high[19] (lane 2)     +0.66 ns
  l1_capid[1]  -> l2_charge[14]       (lane 3)     +0.66 ns

The configuration read-back path runs from the read address registers
through the sixteen-word mux of each lane and the six-lane mux into
``cfg_rdata``. Its sources lie across the whole width of the tile, and
single ``nand4_1`` and ``and4_1`` gates drive 0.08 to 0.11 pF of wire, with
1.4 ns on one gate. The same mux makes the tightest global-route area, near
the middle of the tile. If it fails after the clock tree, a register for
each lane's read word would shorten it, at one more cycle of read latency
than the interface gives, so that is for the RTL and the specification.

The L3 paths are logic depth: the gain of the sample's depth is selected by
``l2_depth`` and goes straight into the first half of the multiply, about
28 gate levels with short wires. Selecting the gain one stage earlier, into
a gated 10-bit register in L2, would take the 4:1 mux off the path.

Early sign-off
--------------

``signoff run signoff/tpg_tile.toml --early build/tile/4_place.def`` gave
SIGNOFF PARTIAL: lock, constrained, exceptions and sdc passed, with 27,784
timed endpoints. An earlier run on the first placement failed only on
constraints that have since been corrected (no output delay on
``scan_out``, and a false path to it that matched nothing).

Clock tree trial
----------------

A trial clock tree was built on the placed database in a session outside
the flow, with clusters of eight sinks. It gave 1.59 to 1.69 ns of latency
and 92 ps of skew. Right after the tree the setup WNS read -1.22 ns
(TNS -28 ns), and one round of ``repair_timing`` brought it to +0.42 ns with
hold at +0.11 ns and the cell area at 476,031 um2 (64%). The worst ends
were then the read-back paths into ``cfg_rdata`` and the enables of the
configuration word gates, which see the gate's early clock.

Not checked
-----------

Clock tree, hold, detailed routing, and timing with extracted parasitics
were not run. The timing views in ``build/tile`` come from global-route
estimates with ideal clocks and will change once the tree is built.
