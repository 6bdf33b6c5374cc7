==============
Power recovery
==============

Release 1.1 met the specification's power ratios, but with idle at 15.8% of
full load against 16%. Release 1.2 aims at an idle ratio of at most 14%
and a full load of at most 242 mW in cells and clock tree. This record
gives the breakdown that the changes were chosen from and every attempt
with its figures. What went into the release, and its sign-off, is in the
record "Release 1.2".

The starting figure of 254.77 mW in the release 1.2 targets is release
1.0's routed run. Release 1.1 measures 265.54 mW, because its layouts carry
metal fill and the flow's extraction counts it, so 242 mW lies 8.9% below
release 1.1, not 5%.

Method
------

Unchanged from release 1.1 (record "Power estimate and gating share"):
``make power-routed`` on the routed netlists and extraction, typical corner,
activity of the locked testbench's windows on every flop, clock gate and
port, propagated through the logic as transition densities. Two additions:

* ``scripts/power_ratio.tcl`` writes every cell's power beside the report,
  and ``scripts/power_breakdown.py`` sums it by unit and by kind. A cell
  takes the unit of the registers, clock gates, macros, tile pins and ports
  that its output reaches through logic, shared evenly over them. The kind
  comes from the cell and its place in the clock network (tree up to the
  gates, leaves behind gates, ungated leaves, gates, gated and ungated
  flops, hold and repair buffers, logic, SRAMs). The breakdown also lists
  every cell whose output reaches nothing. ``make power-routed`` writes
  ``breakdown.txt``. The script stops with ``FAIL`` on an instance that is
  not in the netlists and on an unparsed line.
* ``make power-corners`` repeats the estimate at the slow corner (maximum
  RC, the extraction times 1.12) and the fast corner (minimum RC, times
  0.88), with both ratio limits checked at each. It is a sign-off check.

Breakdown of release 1.1
------------------------

Clean clone of 796d035 (release 1.1 layouts), scripts of 323aa31, mW, four
tiles summed:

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
cells and clock tree          265.54   99.84    42.01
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
==================  ======  =======  =====

No cell of the release 1.1 netlists drives nothing. The six leaf buffers
without sinks of the release 1.0 record (``clkbuf_leaf_31`` and others)
drive registers in release 1.1.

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
  The estimate propagates densities through the multiplier's XOR trees,
  and a flop pays internal power for each D transition (about 27 uW
  against 4.3 uW for a flop clocked every cycle with a quiet D).

Attempt 1: clock gating of the lanes (in the release)
-----------------------------------------------------

L0 loads only a hit (the valid hit decoded at the pins opens its gate),
and a lane gate, opened by any hit tag, clocks the hit tags t1 to t6 and
the gates of L1 to L7. The changed specification and plan were reviewed
before the RTL (design review, rows G1 to G4), and a directed testbench was
written from the documents by an author other than the RTL's
(``tb/tile/tpg_tile_hits_tb.sv``, ``make tile-hits``). It passes on this RTL
and on release 1.1's and fails on each of three planted faults
(``make tile-hits-faults``).

With the tile's tree as it was (buffers up to 500 um apart) the tile's
insertion delay grew from 1.58-1.67 to 1.95-2.05 ns, the top's tree,
balanced to it, clocked every top register 0.47 ns later, and the top
missed setup on the SRAM write inputs and the reset recovery into the link
strip (-0.91 ns at the start of the ECO stage). That layout still gave the
power figures: full 266.40 mW, partial 97.02 mW (36.4%), idle 33.85 mW
(12.7%). Three ways to close the top were tried on it, and the fourth was
kept:

================================================  ==========================================
change                                            outcome
================================================  ==========================================
reset trees held during the ECO's slew and setup  a reset tree no longer strung through 60
repair                                            buffers (-7.29 ns); final -0.33 ns, reset
                                                  recovery into link 3
reset release registers moved up the tree until   global route +0.17 ns, but the ECO ended at
0.5 ns earlier, and a second setup round after    -1.40 ns on SRAM inputs after its rerouting
the ECO's rerouting
tiles' clock pins on branches of their own from   +0.19 ns at the tree stage, but global route
the port, the top's tree delayed at its root      overflowed 5 times as much (12,350 tracks,
until it meets the tiles                          1,900 more hold cells), and the rerouted
                                                  wires ended at -0.66 ns
the tile's tree with buffers up to 800 um apart   insertion 1.62-1.73 ns, the top's flow of
(kept)                                            release 1.1 unchanged: flow +0.15/+0.12 ns,
                                                  flat +0.081/+0.093 ns, clock spread 0.186 ns
================================================  ==========================================

Before the distance was changed, the tile's tree was tried with other
settings at the tree stage, 15 s each. Without non-default rules the
insertion delay did not change, larger sink clusters took 0.07 ns off and a
lower slew aim added 0.24 ns. A sixteen times root buffer alone took
0.12 ns off, and the distance of 800 um 0.33 ns.

Attempt 2: the gain registered in L2 (measured, not in the release)
-------------------------------------------------------------------

The depth's gain is taken from the constants while the sample is in L1 and
registered beside it in L2, with a gain write of that cycle forwarded so
that the write offset stays -2 (review rows H1 and H2). The multiplier then
starts from registers. A split of the multiply in three parts came with it
first, and a clock gate for each L7 accumulator. The patch of the gain
register alone, on the released RTL, is ``runs/power_recovery/gain_register.patch``.

=====================================================  ========  =========  =======
variant                                                full      idle       idle of
                                                       (mW)      (mW)       full
=====================================================  ========  =========  =======
release 1.1 RTL, synthesis estimate                    215.16    25.22      11.7%
gain registered, synthesis estimate                    184.88    25.22      13.6%
gain registered, split in three, accumulator gates     178.17    25.57      14.4%
one tile at the tree stage, release 1.1 RTL            56.20     \-         \-
one tile at the tree stage, all three parts            47.90     \-         \-
with the lane gating, routed top before the ECO's      237.03    34.73      14.7%
fill (no fill in the extraction)
=====================================================  ========  =========  =======

The locked benches, the tile bench's live-write runs, the tile's and the
top's coverage and mutants passed with the gain registered, and an
exhaustive comparison of the multiply (every charge and gain, 2^26 pairs)
and 5 million random cycles with writes found no difference from the
release 1.1 lane. It was left out of the release for three reasons. The
split in three made the tile's tree 0.7 ns longer. Under this method the
idle ratio rises when full load falls (the routed layout gave 14.7% before
fill), so together with the lane gating it meets neither target. And with
fill the full load would be about 4% higher (the fill added 4.2% from
release 1.0 to 1.1), near 246 mW. The accumulator gates left two mutants
that only open a gate more often and cannot change an output, so they were
dropped. A variant with the stage gates left on the tile's tree (review rows
J1 and J2) and the gain registered did not route at the top (1,069 router
violations after ten rounds).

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

What limits the full load
-------------------------

Full load stays at 263.34 mW against 242 mW. Under this method most of it
is the arithmetic of the lanes, inflated by the propagated densities, and
the one change that takes 30 mW off (attempt 2) raises the idle ratio
above 14% with the gating of attempt 1. The target stands in
``signoff/pending``. Glitches are not counted, and a gate-level activity
was not made, so how much of the multiplier's figure is real is not known.
