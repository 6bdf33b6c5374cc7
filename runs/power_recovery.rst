==============
Power recovery
==============

Release 1.1 meets the specification's power ratios (idle at most 16% of
full load, 25% occupancy at most 45%), but idle stands at 15.8%. Release
1.2 aims at an idle ratio of at most 14% and a full load of at most
242 mW in cells and clock tree, with everything else of release 1.1 kept.
This record gives the breakdown that the changes were chosen from, the
attempts and their figures, and why none of them is in the RTL yet. The
design on main is still release 1.1 (tile GDS ``d2c765c1``, top GDS
``7239873f``), so the targets of release 1.2 stay open.

The issue's starting figure of 254.77 mW is release 1.0's routed run.
Release 1.1 measures 265.54 mW, because its layouts carry metal fill and the
flow's extraction counts it, so 242 mW is 8.9% below release 1.1, not 5%.

Method
------

Unchanged from release 1.1 (record "Power estimate and gating share"):
``make power-routed`` on the routed netlists and extraction, typical corner,
activity of the locked testbench's windows on every flop, clock gate and
port, propagated through the logic as transition densities. Two additions
came with this work:

* ``scripts/power_ratio.tcl`` writes every cell's power beside the report,
  and ``scripts/power_breakdown.py`` sums it by unit and by kind. A cell
  takes the unit of the registers, clock gates, macros, tile pins and ports
  that its output reaches through logic, shared evenly over them. The kind
  comes from the cell and its place in the clock network (tree up to the
  gates, leaves behind gates, ungated leaves, gates, gated and ungated
  flops, hold and repair buffers, logic, SRAMs). ``make power-routed`` now
  writes ``breakdown.txt``. The script stops with ``FAIL`` on an instance
  that is not in the netlists and on an unparsed line.
* ``make power-corners`` repeats the estimate at the slow corner (maximum
  RC, the extraction times 1.12) and the fast corner (minimum RC, times
  0.88), with both ratio limits checked at each. It is one of the sign-off
  checks now.

Breakdown of release 1.1
------------------------

Clean clone of 796d035 (release 1.1 layouts), scripts of 323aa31, mW, four
tiles summed, SRAMs included in the totals:

============================  =======  =======  =====
unit                          full     partial  idle
============================  =======  =======  =====
lane L0                       4.37     4.18     3.93
lane L1                       8.57     3.59     1.49
lane L2                       16.58    4.18     0.40
lane L3                       99.59    21.09    0.71
lane L4                       29.21    7.06     0.53
lane L5                       22.15    5.86     0.42
lane L6                       14.15    3.71     0.44
lane L7                       18.39    6.13     0.55
lane constants                1.69     1.00     0.71
lane hit tags                 2.51     3.08     2.31
tile tags and configuration   1.85     1.76     1.71
link receive and SRAM write   23.16    21.92    20.21
cells at the SRAM pins        3.69     3.45     3.06
alignment and read            1.23     1.22     1.22
tower finishing               13.41    7.71     1.62
stream output                 4.17     3.14     1.94
configuration and resets      0.31     0.31     0.30
other (tile pins, scan)       0.52     0.47     0.46
SRAM macros                   109.49   109.23   108.84
============================  =======  =======  =====

==================  ======  =======  =====
kind                full    partial  idle
==================  ======  =======  =====
clock tree          6.40    6.40     6.40
gated leaves        25.87   11.55    5.79
ungated leaves      3.47    3.47     3.47
clock gates         2.03    1.62     1.11
gated flops         93.44   34.02    12.14
ungated flops       2.98    3.54     2.64
hold buffers        3.98    2.97     2.05
repair buffers      17.03   7.83     4.16
logic               110.35  28.44    4.26
cells and tree      265.54  99.84    42.01
==================  ======  =======  =====

No cell drives nothing: the breakdown found no output that reaches no
register, gate, macro or port on the release 1.1 netlists. The six leaf
buffers without sinks of the release 1.0 record (``clkbuf_leaf_31`` and
others) drive registers in release 1.1.

At the slow and fast corners (same run):

==========  =============  ============  ==============  ====  =======
corner      full (+SRAM)   partial       idle            idle  partial
==========  =============  ============  ==============  ====  =======
slow        224.89 (91.79) 84.58         35.54           15.8% 37.6%
typical     265.54 (109.49) 99.84        42.01           15.8% 37.6%
fast        322.34 (140.44) 120.41       50.13           15.6% 37.4%
==========  =============  ============  ==============  ====  =======

What the breakdown shows:

* At idle half of the cells' power is the links' receive path (20.2 mW),
  which carries a word every cycle whatever the occupancy. The tiles copy
  every valid sample into L0 (3.9 mW), clock their ungated hit tags
  (2.3 mW) and the tree to the gates of L1 to L7 (2.6 mW), with nothing
  above threshold.
* At full load lane stage L3 takes 99.6 mW: 61.6 mW in the gain multiply's
  logic and 29.7 mW in its 37 product flops a lane. The propagated activity
  at those flops' D pins is 1.0e9 to 1.7e9 transitions a second (7 to 11 a
  cycle), while their Q pins toggle about 0.5 times a cycle in simulation.
  The estimate propagates densities through the multiplier's XOR trees, and
  a flop pays internal power for each D transition (about 27 uW against
  4.3 uW for a flop with a quiet D).

Attempt 1: clock gating of the lanes (routed)
---------------------------------------------

L0 loads only a hit (the valid hit decoded at the pins opens its gate),
and a lane gate, opened by any hit tag, clocks the hit tags t1 to t6 and
the gates of L1 to L7. The changed specification and plan were reviewed
before the RTL (design review, G rows, kept with the patches below) and a
directed testbench was written from the documents
(``tb/tile/tpg_tile_hits_tb.sv``, ``make tile-hits``). It passes on that RTL
and on release 1.1's, and failed on each of three planted faults (entering
hit without ``in_valid``, lane gate blind to the last tag, first tag
behind the lane gate). The locked top and tile benches passed on it.

Routed power of that layout (tile and top of the same run, the top's
timing not closed, see below):

==========  ======  =======  =====  =====
            full    partial  idle   idle
==========  ======  =======  =====  =====
release 1.1 265.54  99.84    42.01  15.8%
attempt 1   266.40  97.02    33.85  12.7%
==========  ======  =======  =====  =====

Idle fell by 8.2 mW (L0 3.9 to 0.9, hit tags 2.3 to 0.7, L1 1.5 to 0.3,
stages L2 to L6 to about zero, clock tree 6.4 to 4.0), so this change alone
meets the idle target. The tile closed in the flow (setup +0.43 ns, hold
+0.10 ns), but its registers sit one gate level deeper: insertion 1.95 to
2.05 ns against 1.58 to 1.67 ns. The top's tree is balanced to the tiles'
insertion, so every top register moved about 0.47 ns later (latency up to
3.07 ns against 2.60 ns), and the top's ECO stage started at -0.91 ns on
the SRAM write inputs and the reset recovery into the link strip. Two
fixes were tried on that top:

* Reset trees held during the ECO's slew repair, which had strung the
  reset of link 3 through 60 buffers in series (-7.29 ns). The final stage
  then read -0.33 ns, all of it reset recovery from
  ``release_n[4]`` to link 3's holding registers.
* The six reset release registers moved up the tree until 0.5 ns earlier
  (they went 0.6 to 1.5 ns earlier). Global route then read +0.17 ns, but
  the ECO's setup repair ended at -0.80 ns on the reset recovery into link 4
  and left the SRAM write inputs near -0.1 ns.

The change was therefore backed out of main (commit 2286e1d). The RTL, the
documents with the review rows and the two top flow changes are kept as
``runs/power_recovery/lane.patch`` (which also holds attempt 2),
``documents.patch`` and ``top_flow.patch``, with the three faults as
``fault_*.patch``. What closes it is a top tree that drives the tiles'
clock pins earlier, so that the top's own registers stay where release 1.1
had them.

Attempt 2: gain registered in L2, multiply in three parts (placed)
------------------------------------------------------------------

The depth's gain is taken from the constants while the sample is in L1
and registered beside it in L2, with a gain write of that cycle forwarded
so the write offset stays -2, and the multiply is split by gain bits 3:0,
6:4 and 9:7 (three registered products, added in L4). The multiplier then
starts from registers, and each product sees about half the propagated
activity. A review of the changed text, from the requirements and the
documents alone, found that it did not fix the cycle of the read and of the forward (the
RTL has the only timing that keeps the offset) nor which writes are
forwarded (the RTL takes the lane's own decoded write); the text was not
yet corrected. A third part, one clock gate per L7 accumulator, saved
another 1.2 mW per tile but left two mutants that only open a gate more
often and cannot change an output, so it was dropped.

===================================  ==========  ==========  ======
estimate                             release 1.1  attempt 2  change
===================================  ==========  ==========  ======
block at synthesis, full             215.16       183.68     -31.5
block at synthesis, idle ratio       11.7%        13.7%
one tile at the clock tree stage     56.20        about 48   -8
===================================  ==========  ==========  ======

The tile figure is for the variant with the L7 gates (47.9 mW); without
them it is about 1 mW higher. The locked benches, the tile bench's runs
with live writes, the coverage and mutants of the tile passed, and an
exhaustive comparison of the new multiply with the old over every charge
and gain (2^26 pairs) and 5 million random cycles with writes found no
difference. It was not routed, and it raises the idle ratio: with attempt
1's idle of 33.85 mW and about 30 mW less at full load the ratio would be
near 14.3%.

Attempt 3: clock tree sizing (routed) and power recovery (placed)
-----------------------------------------------------------------

* The tree builder gives most leaves an eight or sixteen times buffer.
  Buffer lists for the tile's tree: two and four times only saved 0.98 mW a
  tile at full load but made the tree 1 ns longer; four times only drew
  0.6 mW more; four and eight times changed nothing.
* Leaves of eight and sixteen times resized to four times after the tree
  (368 a tile), routed: clock 6.73 to 5.82 mW a tile at full load, but the
  timing repair that followed added 0.74 mW of logic, so 0.17 mW a tile
  were left (0.34 mW at idle), and setup went from +0.49 to +0.45 ns.
  Dropped.
* Sizing recovery on paths with slack (``repair_timing -recover_power``)
  after the tile's tree: 0.3 mW a tile. Not pursued.

Open
----

* Idle ratio 15.8% against 14% and full load 265.5 mW against 242 mW, both
  listed in ``signoff/pending``. The best routed idle figure is attempt 1's
  12.7%; the best full-load estimate is attempt 2's (not routed).
* Glitches are not counted, and the propagated densities inside the
  multiplier are far above what a gate can do in a cycle, so the full-load
  figure overstates the arithmetic and the ranking of attempt 2 rests on
  this method. A gate-level activity was not made.
* The breakdown's units for the new lane gate (``u_pipeline_gate``) fall
  under "lane other".
