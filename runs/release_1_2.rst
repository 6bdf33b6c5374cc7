===========
Release 1.2
===========

Release 1.2 recovers power at idle. The lanes of each tile now stop their
clock when nothing is above threshold: L0 loads only a hit, and a lane gate,
opened by any hit tag, clocks the later hit tags and the gates of stages L1
to L7 (specification, Lane pipeline; design review, rows G1 to G5). The
tile's clock tree spaces its buffers up to 800 um apart, so that its
insertion delay stays where the top's tree expects it. Nothing else of the
design or the flow changed. The release is commit dbf30cb (RTL and flow of
f814e13, with the sign-off record of its layouts). How the changes were
chosen, and the attempts that were not kept, are in the record "Power
recovery".

Targets
-------

``make power-routed``, typical corner, cells and clock tree, SRAMs apart,
the locked benches' windows, as in release 1.1. Release 1.2 is the clean
run below; its layouts are bit-identical to the team's build.

=====================================  ===========  ===========  ==============
figure                                 release 1.1  release 1.2  target
=====================================  ===========  ===========  ==============
idle, of full load                     15.8%        12.7%        at most 14.0%
full load, cells and clock tree        265.54 mW    263.34 mW    at most 242 mW
25% occupancy, of full load            37.6%        36.2%        at most 45%
idle, cells and clock tree             42.01 mW     33.33 mW     \-
25% occupancy, cells and clock tree    99.84 mW     95.30 mW     \-
flops behind clock gates               97.6%        98.2%        at least 90%
=====================================  ===========  ===========  ==============

The idle target is met. The full-load target is missed after three
attempts and stays in ``signoff/pending`` with its figure (record "Power
recovery", What limits the full load). Release 1.1's full load is 265.54 mW,
not the 254.77 mW of release 1.0 that the target was set from.

At the slow and fast corners (``make power-corners``, extraction times 1.12
and 0.88):

==========  =============  ===========  ===========  ======  =======
corner      full           partial      idle         idle    partial
==========  =============  ===========  ===========  ======  =======
slow        223.21 mW      80.86 mW     28.39 mW     12.7%   36.2%
typical     263.34 mW      95.30 mW     33.33 mW     12.7%   36.2%
fast        319.44 mW      114.70 mW    39.51 mW     12.4%   35.9%
==========  =============  ===========  ===========  ======  =======

The SRAMs add 91.8 mW (slow), 109.5 mW (typical) and 140.4 mW (fast) at full
load, as estimates from their Liberty.

Breakdown before and after
--------------------------

mW, four tiles summed, typical corner:

======================================  =================  ===============  ===============
unit                                    full, 1.1 / 1.2    partial          idle
======================================  =================  ===============  ===============
lane L0                                 4.37 / 4.56        4.18 / 1.84      3.93 / 0.89
lane L1                                 8.57 / 8.29        3.59 / 2.62      1.49 / 0.32
lane L2 to L6                           181.68 / 180.02    41.90 / 40.76    2.50 / 0.04
lane L7                                 18.39 / 18.00      6.13 / 6.14      0.55 / 0.31
lane hit tags and lane gate             2.51 / 3.06        3.08 / 3.77      2.31 / 1.35
lane constants                          1.69 / 1.63        1.00 / 0.81      0.71 / 0.51
tile tags and configuration             1.85 / 1.82        1.76 / 1.77      1.71 / 1.75
links, SRAM pins, read, configuration   28.91 / 28.51      27.37 / 26.91    25.25 / 24.68
tower finishing and streams             17.58 / 17.44      10.85 / 10.67    3.56 / 3.47
======================================  =================  ===============  ===============

==================  ===============  ===============  =============
kind                full, 1.1/1.2    partial          idle
==================  ===============  ===============  =============
clock tree          6.40 / 4.62      6.40 / 4.62      6.40 / 4.62
gated leaves        25.87 / 25.07    11.55 / 11.71    5.79 / 3.88
ungated leaves      3.47 / 2.47      3.47 / 2.47      3.47 / 2.47
clock gates         2.03 / 2.13      1.62 / 1.68      1.11 / 0.70
gated flops         93.44 / 93.84    34.02 / 32.59    12.14 / 9.29
ungated flops       2.98 / 2.41      3.54 / 2.47      2.64 / 2.22
hold buffers        3.98 / 4.56      2.97 / 3.37      2.05 / 2.23
repair buffers      17.03 / 17.42    7.83 / 8.09      4.16 / 4.04
logic               110.35 / 110.84  28.44 / 28.31    4.26 / 3.88
==================  ===============  ===============  =============

Each change with its saving, at idle: L0 loading only hits took 3.0 mW off
L0 and 1.2 mW off L1, whose inputs no longer move. The lane gate stopped the
tree to the stage gates and those gates' own clock power, which takes L2 to
L6 from 2.50 to 0.04 mW and L7 from 0.55 to 0.31 mW, and with the gated hit
tags it takes the tags from 2.31 to 1.35 mW, the lane gates included. In
all the clock tree up to the gates fell from 6.40 to 4.62 mW and the leaves
from 9.26 to 6.35 mW. At 25% occupancy the changes took 4.5 mW off. At full
load, where every sample is a hit, the lane gate adds its own clock power,
and the total fell by 2.2 mW only. No cell of either release's netlists
drives nothing (the breakdown's list is empty).

Sign-off
--------

Record runs (``signoff run --record``, team build of f814e13): SIGNOFF PASS
``tpg_tile`` (setup +0.486 ns, hold +0.113 ns, cell area 486,400 um2) and
``tpg_top`` (setup +0.272 ns, hold +0.147 ns, cell area 706,530 um2). The
record is ``runs/signoff.csv`` of dbf30cb.

Release run: a clean clone of dbf30cb, ``make synth tile-final
top-final`` (8 minutes), then ``make signoff`` (29 minutes). The GDS of
both levels is bit-identical to the team's build (tile ``d9b2d32d5a84``,
top ``77c71e48253d``, first 12 digits of SHA-256). SIGNOFF PASS
``tpg_tile`` (27 items) and ``tpg_top`` (30 items), with the density rules,
and every own check passed:

==============================  ===================================================
check                           result
==============================  ===================================================
hand-off read-back, 12          tile func +0.124 / +0.093 ns, top func +0.081 /
sessions                        +0.105 ns (slow setup / fast hold); typical tile
                                +1.324 / +0.172, top +2.213 / +0.255 ns
hand-off faults                 all seven fail as they must
LEF antenna figures             tile 480 pins, top 748 pins, PASS
flat timing                     func slow setup +0.081 ns, fast hold +0.093 ns
clock spread                    0.186 ns slow, 0.146 ns fast (bound 0.3 ns)
TopMetal2 spacing               PASS
floorplan and scan targets      tile 68.2% placed, top 62.0% outside the tiles,
                                aspect 1.50, all chains
scan shift                      tile 4 of 4 chains, top 21 of 21
four-state check                XCHECK PASS
gating share                    98.2% (tile 99.2%, top 94.4%)
power ratios                    slow, typical and fast corners pass (table above)
planted faults of each check    each failed as it must
==============================  ===================================================

``signoff run --release`` on the same build, with the locked limits
compared: SIGNOFF PASS ``tpg_tile`` (28 items, lock included) and
``tpg_top`` (31 items, lock, the die-area goal and the record included);
excerpts in ``runs/signoff/*_release.txt``. The kit's extra DRC rules on
the top's filled GDS (``--only drc`` with a build-folder copy of the
configuration that sets ``extra_rules``): 862 rules and density, pass,
2,245 s. The tile's run them in every sign-off.

CI (``.ci/run``, empty home folder, clean clones) passed on dbf30cb in
948 s and on 158736f, which adds records only, in 973 s. An earlier CI
attempt stopped when the disk filled up (no space left for the top's fill
stage); old build folders were deleted and it was run again.

The stricter antenna check (``make strict-antenna``, on the same GDS,
15 minutes on one core) failed. One gate on a port net is over 150: the
buffer ``input6920`` of ``link_data[124]`` reads 167.3 from Metal3 up. Its
diode ``port_diode_2016`` was legalized two rows (7.6 um) away in the
crowded link strip, where the stricter deck no longer counts it. The other
492 port nets pass, and the worst ratio on the die, 199.5, is under the
kit's 200; the sign-off's antenna check passes. Moving each port gate next
to its diode at global route was tried: 126 gates were more than 4 um from
their diodes, two rounds of moves and legalization still left one 16.6 um
away, and the moved gates cost the top 0.034 ns of setup after fill
(layout gate failed), so it was not kept. A second diode beside each such
gate in the ECO stage was tried next (138 gates): the top closed (+0.087 /
+0.110 ns after fill), but legalization put the new diodes on the nearest
free sites, up to 250 um away, and the stricter check then failed on
another port net (156.3). Neither change is in the flow, and the item
stands in ``signoff/pending``. A fix needs free sites kept beside the port
gates before the diodes go in.

Not checked
-----------

* Glitch power is not counted, and the propagated densities in the
  arithmetic are far above what a gate can do in a cycle, so the full-load
  figure is an estimate of this method only. No gate-level activity was made.
* The SRAM figures rest on the macro's Liberty, and the corners' parasitics
  are the nominal extraction scaled.
