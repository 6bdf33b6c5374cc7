===========
Release 1.6
===========

Release 1.6 makes a fix after tape-out possible in the metal and via masks
alone. Release 1.5 had no spare cells and no metal-only ECO stage, so any
later fix would have needed a new base-layer set. Both levels now carry
groups of spare cells, placed, tied and on the scan chains, and a scripted
ECO stage at each level routes a patch while every other wire stays as
released. Each stage was tried once on a change that is not released. The
RTL, the function, latency, throughput, the outlines, the pins and the port
budgets do not change. The spares are a base-layer change, so this layout
is the base of every later metal-only fix.

The change
----------

A group holds twenty cells: two inverters, two ``sg13g2_buf_4``, two
NAND2, two NOR2, an AOI21, an OAI21, an XOR2, a MUX2, a hold delay cell, a
scan flop with reset, two antenna diodes and four tie-low cells carrying
the group's 27 inputs (8, 8, 8 and 3 loads). Groups enter after global
placement and before the scan chains are stitched and the trees are built
(``flow/common/spares.tcl``), on a diamond grid of 130 um over each
placement box, as fixed blocks of four rows beside their anchors. The flop
joins its domain's clock root and reset root and the scan enable, and is
stitched into a chain of its clock, so an ECO connects only D and Q (plan,
Spare cells and metal-only ECOs; review rows S1 to S5 and T1 to T10).

=========  ======  ===========================================  ======  ==========  ==============  ===============
level      groups  regions                                      cells   area        worst distance  utilization
=========  ======  ===========================================  ======  ==========  ==============  ===============
tile       32      ``lane0`` 6, ``lane1`` 6, ``lane3`` 6,       640     7,838 um2   142.6 um        74.0% (72.8%
                   ``lane5`` 7, ``mid`` 7                                                           without)
top        90      ``link`` 16, ``spine`` 24, ``east`` 43,      1,800   22,045 um2  141.8 um;       85.7% (85.3%
                   ``channel`` 5, ``apb`` 2                                         channel cells   without), macros
                                                                                    369.8 um        included
block      218     four tiles and the top                       4,360   53,397 um2
=========  ======  ===========================================  ======  ==========  ==============  ===============

The figures are ``make spare-check`` on the release layouts. Every tie cell
drives 8 or 3 loads, every spare flop is clocked from an ungated leaf of
its domain (``pclk`` for the two ``apb`` groups), sits on its domain's
reset root (``rst_tp_n`` in the tile) and on a chain of its clock. The
check fails on a missing, a resized and an untied spare (``make
spare-check-faults``, three planted faults, each named). With the spare
flops the chains are 1,125 flops long in the tile and 1,530 or 1,531 at
the top (104 on ``pclk``), and scan shift passes through all 21.

The ECO stage (``flow/eco.mk``) checks that its start is the release by
the digests in ``eco/release.sha256``, applies a patch from ``eco/``,
routes the patch nets in a scratch session from a DEF in which every other
net is special wiring, splices their wiring back, removes only the fill
near the new wires, compares every other net, component, pin, group and
fill box with the release, checks the patch nets' antenna ratios against
150, and times and writes the level's views into ``build/eco/``.

Layout trials at global route
-----------------------------

The tile took its groups without trouble once they were placed as blocks.
Stacked on their anchors and left to the legalizer, the twenty cells of a
group spread up to 222 um (85 um on average) and the worst distance from a
functional cell to a full group was 290 um; placed as fixed four-row blocks
before legalization they spread up to 21 um and the worst distance is
142.6 um. At global route the tile read +0.52 / +0.08 ns against +0.43 /
+0.08 ns for release 1.5 rebuilt, with 228 gcell edges over their adjusted
capacity (74 in release 1.5), all of them with free tracks, and it routed
without a violation.

The top was harder. The tile's new timing views, different by 0.06 ns on
average and up to 1.2 ns at a few configuration read pins, moved the top's
timed global placement, and the top routed only after two changes. Each
trial below starts from the same floorplan and the tile with spares unless
named; overflow is in tracks over the adjusted capacity of the pair's
channel (``scripts/pair_congestion.py``).

=====  =============================================  ==========  ==========  ==========  =================================
trial  change                                         pair 2      pair 4      WNS at      route
                                                      channel     channel     global
                                                                              route
=====  =============================================  ==========  ==========  ==========  =================================
1      release 1.5 rebuilt, no spares                 1,537       1,399       -0.18 ns    clean (release 1.5)
2      spares at both levels                          2,121       1,063       +0.11 ns    5,256 violations, stopped
3      2 without the channel groups                   1,940       1,108       -0.26 ns    not routed
4      2, link strip groups 40 um off its east edge   1,676       1,055       -0.20 ns    2,940 violations, stopped
5      2, link strip groups 60 um off its east edge   2,008       1,093       -0.81 ns    not routed
6      2 with release 1.5's tile views                1,480       1,117       -0.07 ns    clean
7      2 without the top's spares                     2,322       1,410       +0.08 ns    6,182 violations, stopped
8      2, threshold gates moved to their registers    1,949       1,577       -0.98 ns    not routed (7,689 edges over)
9      2 with partial blockages at the channel        1,554       1,695       -0.44 ns    clean; filled -0.384 ns
       mouths
10     9 with the tree's weak buffers made stronger   1,459       1,777       -1.40 ns    clean; filled +0.067 / +0.077 ns
=====  =============================================  ==========  ==========  ==========  =================================

The cause of the failed routes was the mouth of pair 2's channel, where
the channel's wires turn into the link strip: 35 clock gates stood there
(12 in release 1.5), the threshold gates of links 0 to 3 drawn to their
link's own gate. Trial 6 showed that the top's spares alone route (with
release 1.5's tile views), and trial 7 that the tile's views alone do not.
Moving the threshold gates to the middle of their registers after global
placement (trial 8) made every channel worse and was dropped. A partial
blockage that holds the strip's edge beside each channel to half density
(trial 9) let the route finish without a violation, but the filled layout
read -0.384 ns: a link's write count registers launched 1.3 ns late,
behind an ``sg13g2_buf_1`` of the tree that drove 0.17 pF of trunk at a
routed slew of 1.04 ns. The tree builder delays branches with its smallest
buffers; after the tree, every ``sg13g2_buf_1`` or ``sg13g2_buf_2`` of the
top's tree whose estimated slew is over 0.25 ns is now made
``sg13g2_buf_8`` (one, in this layout). Trial 10 is the release layout: its
global route reads -1.40 ns at a collar select into SRAM 8, which the ECO
stage's SRAM-pin buffering takes back as in every release; filled, the
flow reads +0.067 / +0.077 ns. Its first sign-off run failed one item: the
spare flop of pair 2's channel hung 570 um from its leaf buffer in the
spine, at a clock slew of 153 ps at the typical corner against 150 ps. The
top's ECO stage now puts a buffer half way along the wire to any register
clock pin over 0.2 ns of slew at the slow corner (one pin), and the
release layout is trial 10 rebuilt from its ECO stage.

The ECO trials
--------------

Each trial puts a spare inverter pair into a net with slack to spare and
connects a spare flop's D to a nearby functional net of its clock, with its
Q on its chain alone (``eco/tile_trial.eco``, ``eco/top_trial.eco``); the
function does not change. Both started from the release's filled DEF and
GDS, checked against ``eco/release.sha256``.

==============================  ================================  ================================
figure                          tile trial (``spare_mid_16``)     top trial (``spare_spine_27``)
==============================  ================================  ================================
inverter pair into              ``_02147_`` (slack 2.5 ns)        ``_09496_`` (slack 3.9 ns)
flop D on                       ``_03713_`` (slack 1.6 ns)        ``_09552_`` (slack 3.3 ns)
patch nets                      6 (the two nets, two new nets,    6, likewise
                                two of the group's tie nets)
scratch route                   0 violations                      0 violations
wire comparison                 26,180 nets compared, 6 changed,  55,390 nets compared, 6 changed,
                                0 components changed              0 components changed
fill boxes removed              10 (Metal2 3, Metal4 7)           6 (Metal4 3, Metal5 3)
patch net antenna ratios        27.4 at most                      48.3 at most
flow's timing after the patch   +0.46 / +0.10 ns                  +0.07 / +0.08 ns
frozen (sign-off)               base layers, pins, pin order,     base layers, pins, pin order,
                                outline, Via4 and Metal5: 0       outline, TopVia1 to TopMetal2:
                                changes; 0 cells added, removed,  0 changes; 0 cells added,
                                resized or moved; 7 nets          removed, resized or moved; 7
                                rerouted                          nets rerouted
sign-off                        SIGNOFF PASS, 28 items            SIGNOFF PASS, 31 items (setup
                                                                  +0.215 ns, hold +0.109 ns)
abstract                        same as the release's, pin for    \-
                                pin (482 pins)
==============================  ================================  ================================

The sign-off counts seven nets rerouted in each trial where the stage's
comparison (and, in the tile, a text comparison of the two DEFs) finds
the six patch nets; the sign-off's count was not traced further.

The tile trial reaches the block through a top stage that copies the
released top's DEF, times it with the patched tile's views and merges its
GDS again with the patched tile. The merged GDS holds the patched tile
exactly, layer by layer (0 of 30 layers differ), and differs from the
release's tile on 8 layers (``scripts/gds_cell_match.py``; the released
top fails the same match against the patched tile). The first version of
that script let KLayout's lazily read regions outlive their layouts, read
them empty, and passed both ways; it was caught because the second
comparison, which must differ, did not. Its sign-off keeps the top's netlist,
base layers, pins, outline and every metal layer against the release:
SIGNOFF PASS, 31 items, frozen 12 of 12 (the top's netlist, base layers, pins, pin order, outline and Metal1 to TopMetal2 unchanged against the release).
Its first run stopped at frozen: the top stage had copied the released top's DEF byte for byte, and the sign-off refuses a start equal to the final layout. The stage now reads the released top with the patched tile's abstract and writes its own DEF (``flow/eco/relink.tcl``); this last run went partly beside the top's release run.

Every trial ran flat timing with fill, the clock spread, the TopMetal2
spacing check and the stricter antenna check on its merged GDS (``make
eco-trial``):

==============================  ================  ================  ================
figure                          release 1.6       top trial         tile trial at
                                                                    the top
==============================  ================  ================  ================
flat, func setup / hold         +0.053 / +0.077   +0.052 / +0.077   +0.041 / +0.077
flat, shift setup / hold        +0.335 / +0.077   +0.335 / +0.077   +0.335 / +0.077
clock spread, slow / fast       0.257 / 0.244     0.257 / 0.244     0.257 / 0.244
TopMetal2 spacing               PASS              PASS              PASS
stricter antenna                PASS (die worst   PASS (die worst   PASS (die worst
                                199.4)            199.4)            199.4)
==============================  ================  ================  ================

Timing, power and the release runs
----------------------------------

Release runs: the team build of 84c6c6a was signed off with ``--record``
(tile SIGNOFF PASS, 27 items and the record written; top SIGNOFF PASS,
30), then a clean clone of 84c6c6a ran ``make signoff`` in 78 minutes on a
loaded machine: SIGNOFF PASS at both levels (tile 28 items, top 31 with
the lock, levels, goals and record), DEF and GDS of both levels equal to
the digests in ``eco/release.sha256`` (the team build). ``signoff run
--release`` gave SIGNOFF PASS at both levels (tile 28 items, top 31; the
top's run partly beside the last trial's sign-off, at the end of the
session).

==========================================  ==========================  ==========================
figure                                      release 1.5                 release 1.6
==========================================  ==========================  ==========================
tile sign-off setup / hold                  +0.486 / +0.113 ns          +0.551 / +0.115 ns
top sign-off setup / hold, func             +0.296 / +0.095 ns          +0.216 / +0.109 ns
top sign-off, capture                       +0.296 / +0.095 ns          +0.216 / +0.109 ns
top sign-off, shift                         +0.677 / +0.095 ns          +0.448 / +0.109 ns
flat with fill, func and capture            +0.028 / +0.036 ns          +0.053 / +0.077 ns
flat with fill, shift                       +0.534 / +0.036 ns          +0.335 / +0.077 ns
hand-off read-back, worst of 15 sessions    (15 sessions pass)          15 sessions pass; top func
                                                                        +0.067 / +0.077 ns
clock spread at the tiles' edges            0.143 / 0.229 ns            0.257 / 0.244 ns
idle, typical / slow / fast                 14.9 / 15.0 / 14.7%         15.9 / 16.0 / 15.7%
25% occupancy, typical / slow / fast        43.4 / 43.5 / 43.2%         44.1 / 44.2 / 43.9%
idle power, cells and clock tree (typ.)     23.22 mW                    25.28 mW (+2.06)
full load, cells and clock tree (typ.)      155.96 mW                   158.99 mW (+3.02)
flops behind clock gates                    98.0%                       98.0% of functional flops
                                                                        (97.1% with the spare
                                                                        flops, routed netlists)
latency, lead 256, lead 255; throughput     21, 23, 22; 4.000           21, 23, 22; 4.000
die area, aspect                            5,695,090 um2, 1.497        5,695,090 um2, 1.497
worst port net, stricter antenna            43.0 (``link_data[56]``)    54.4 (``scan_in[18]``)
worst ratio on the die                      199.5                       199.4
static IR drop, tile / top                  0.115 / 0.178%              0.122 / 0.186%
==========================================  ==========================  ==========================

The power figures are ``make power-routed`` and ``make power-corners``
(simulated activity, cells and clock tree, SRAMs apart). Against release
1.5 at idle, the ungated leaves draw 1.87 mW more and the ungated flops
0.73 mW more, and the clock tree 0.68 mW less; both power ratios stay
under the specification's limits, the slow corner's idle at 15.95%
against 16%. The 0.5 mW bound of this release is missed at idle and full
load (``signoff/pending``, power-spare-clocks). The worst port net's ratio
is from a survey at 20 (``ANTENNA_SURVEY=20``); the verdict run at 150
passed, and its worst port-net marker lies beside the spare group
``spare_spine_17``, whose flop heads that scan chain. The kit's extra DRC
rules passed on both filled GDS (862 rules and density, 0 markers; the
top with the tiles and SRAMs as black boxes, 1,971 s; the tile in 721 s).
Own checks in the clean run: flat timing, clock spread, TopMetal2 spacing
and their negative cases, the hand-off read-back (15 sessions) and its
planted faults, LEF antenna figures, the spare check, the floorplan check,
scan shift (21 chains at the top, 4 in the tile), the four-state check
and gating share pass. The power ratio checks fail on the project's 14%
idle target as before, and the glitch check fails on 35 setup violations
at 3.1 ns, before the testbench's first reset (``signoff/pending``,
power-glitch); its figures (lanes +21.1% at full load, 0.0% at idle) were
written. CI (``.ci/run`` from a clean clone with an empty home folder)
passed on 84c6c6a in 1,965 s on the loaded machine.

Not checked, dropped, open
--------------------------

* The spare flops' clock power misses the release's 0.5 mW bound (+2.06
  mW at idle, +3.02 mW at full load); the clock gate per region (review
  row T3) is the fix and is not in this release. The slow corner's idle
  ratio is 15.95% against 16%.
* The glitch check fails on 35 start-up setup violations in the tile
  (``signoff/pending``, power-glitch); the idle target of 14% and the
  full load with every glitch counted stay open as in release 1.5.
* The ECO stage mends an antenna only through the patch (a spare diode or
  another route); it checks the patch nets against 150 but routes no
  layer jump by itself. Fill near new wires is removed, not added again.
  A functional ECO with an RTL patch applied to a copy was not tried.
* The sign-off counts seven nets rerouted in the tile trial against the
  stage's six patch nets; not traced.
* Group counts came out at 32 a tile and 90 at the top, against the plan's
  estimate of 27 and 50 (review row T7); two tile lane regions hold no
  group, by name only.
* Trials 3 to 9 of the top were judged at global route or stopped routes;
  the top's route still depends on its timed global placement, which the
  tile's views move (trial 7), so a later tile change can need the top's
  layout work again.
* Earlier open items are unchanged: E12 to E14, F2, the Liberty revision
  gap, no crosstalk analysis, corner parasitics scaled from the nominal
  extraction, survivors 15, 17, 25, 95 and 100 of the sign-off's mutants.
