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

GROUPS_TABLE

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

RESULTS

Not checked, dropped, open
--------------------------

OPEN
