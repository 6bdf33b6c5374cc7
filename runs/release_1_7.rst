===========
Release 1.7
===========

Release 1.7 mends three faults found after release 1.6. A write that the
``clk_tp`` side refuses could end without ``PSLVERR`` when ``rst_tp_n``
fell during it, no mode of the sign-off timed ``scan_en`` against its
budget, and the four-state check ran on the RTL alone. The RTL change and
the new shift constraints moved both layouts, so both were built again
and signed off; the function, latency, throughput, outlines, pins and port
budgets are release 1.6's.

The refused write
-----------------

The configuration block loads its ``refused`` flag at every access that
``clk_tp`` takes, together with the acknowledge, and the APB slave reads
it into ``PSLVERR`` once the synchronized acknowledge shows. The flag was
cleared by the ``clk_tp`` reset, while the slave sees that reset only two
or three ``pclk`` edges after it falls. A fall in that window cleared the
flag before the slave read it, and the refused write ended with ``PREADY``
alone; near the ``PSLVERR`` edge the same path was also a reset-to-data
crossing that no timing covered. The flag now has no reset. It is never
read stale, since it is loaded before the acknowledge that lets the slave
read it. It was the only ``clk_tp`` register that the ``pclk`` side reads
without a synchronizer and that ``rst_tp_n`` could clear; the read data
register already had no reset.

The directed memory test bench has two new cases, written from the
specification by a helper that did not write the RTL. Each sweeps the
fall of ``rst_tp_n`` from 1 to 127 ns after the ``pclk`` edge that begins
the write's setup phase, in steps of 2 ns, low for eight ``pclk`` cycles:
``refused_start_tp_reset`` writes ``BIST_CONTROL`` right after a reset,
while every link is taken, and ``refused_resync_tp_reset`` writes
``CONTROL`` with ``RESYNC`` during a run.

===========================  ============================  ============================
case                         RTL of release 1.6            RTL of release 1.7
===========================  ============================  ============================
``refused_start_tp_reset``   FAIL, 44 of 64 with           pass, 64 of 64
                             ``PSLVERR`` (falls at 61 to
                             99 ns lose it)
``refused_resync_tp_reset``  FAIL, 44 of 64, likewise      pass, 64 of 64
===========================  ============================  ============================

``make bist-faults`` has an eleventh planted fault,
``bist_refused_reset``, which puts the reset back; both new cases catch
it, and the other ten faults are still caught. After the reset the
registers read 0 whether or not a resync went through (``rst_tp_n``
clears them), so in the resync case ``PSLVERR`` alone shows the refusal;
in the start case the bench also checks that no SRAM operation followed.

Timing ``scan_en``
------------------

Every mode held ``scan_en`` by case analysis, so its 16 ns input delay
timed nothing. The shift SDCs of both levels now leave it free: it is
timed from its port at the 40 ns shift clock, 16 ns into the top and
18.5 ns into the tile, to the scan enable of every flop and the test
enable of every clock gate, and the functional paths are timed at the
shift clock as well. The tile's timing views are written with ``scan_en``
free, so they carry its setup and hold arcs, and the top's shift mode
times it up to the tiles' registers; the functional and capture modes of
the top hold it at 0, which turns those arcs off. ``scan_mode`` stays
held in every mode, since it is static in each test mode (integration
notes, Port budgets).

The first top layout with the new constraints read -13.5 ns in shift
mode from ``scan_en`` into the APB slave's flops. ``scan_en`` also drives
the ``pclk`` chain, and with its input delay on ``clk_tp`` alone those
paths fell under the crossing bound of 6.666 ns between the clocks. It now
has the same budget on ``pclk``, and two false paths keep each arrival out
of the other clock's registers.

The four-state check
--------------------

``make xcheck`` now runs ``scripts/xcheck.sv`` on the synthesized tile and
top netlists with the kit's cell and SRAM models as well as on the RTL,
and each run must end with ``XCHECK PASS``. ``make
negative-xcheck-netlist`` ties the reset pins of the top's two reset
synchronizers high in a copy of the top netlist (11 flops) and must fail;
it does, with 10 checks seeing unknown outputs.

The top's layout
----------------

The tile, whose shift-mode repair reads the new constraints, and its new
views moved the top's timed global placement, and the first top layout
did not route. The placer had drawn 37 threshold clock gates of links 0,
1, 3, 4 and 5 to the strip beside the mouth of pair 2's channel, link 0's
up to 560 um from their registers, and the clock branches and enables
that follow them crossed that channel. The views differ from release
1.6's only by the two ``scan_en`` arcs, yet a placement with views
written the old way gives another result (-0.78 ns against -1.33 ns at
placement), so the fix had to hold the gates with their links rather
than rely on one placement. The strip is now fenced in six sections, one
beside each pair, and a link's strip cells stay in its pair's section.
With sections the threshold gates stand beside their own links, but the
route still depends on the room at the channel mouths, and small changes
upstream of the placement or the shift-mode repair (the spare flops'
reset, the two ``scan_en`` exceptions) move the result from a clean route
to a few hundred violations there. The trials below start from the same
netlist and tile views; overflow is in tracks over the adjusted capacity
of the pair's channel (``scripts/pair_congestion.py``), and the mouth
blockage is given as width by margin at its density.

=====  ==============================================  ==========  ==========  ==========  ===================================
trial  change                                          pair 2      pair 4      WNS at      route
                                                       channel     channel     global
                                                                               route
=====  ==============================================  ==========  ==========  ==========  ===================================
1      release 1.6's flow with the new constraints     2,046       943         -0.48 ns    15,308 to 22,910 violations in
                                                                                           five rounds, stopped
2      1, mouth over the strip's width, 30 um margins  1,720       1,658       -1.09 ns    not routed (overflow moved to
                                                                                           the mouths of pairs 1 and 4)
3      1 with strip sections, mouth 30 x 5 at 50%      1,752       1,617       -0.63 ns    607 violations left, 468 after
                                                                                           a second call
4      3, mouth 60 x 10 at 50%                         1,756       1,301       -0.59 ns    clean; idle 25.21 mW (15.8%)
5      3, mouth 30 x 5 at 25%                          1,767       1,220       -0.15 ns    clean; idle 25.84 mW (16.2%)
6      5 with the spare flops' reset fix               \-          \-          \-          1,417 violations left
7      4 with the reset fix, crossings bounded         1,882       1,103       -0.24 ns    488 violations left
8      5 with the crossings bounded                    1,707       1,112       -0.09 ns    clean; 20 violations left after
                                                                                           the ECO stage's reroute
=====  ==============================================  ==========  ==========  ==========  ===================================

Trials 1 to 6 were built with the ``scan_en`` crossing arrivals false in
the shift SDC, which the sign-off refuses (it wants every crossing
bounded). Bounding them at one shift period left their slack at about
7 ns, but it changed the shift-mode repair's choices, and trials 7 and 8
did not route. The shift-mode repair of the flow therefore leaves those
arrivals out, and the sign-off bounds them; with that the flow repeats
the false-path build exactly (the clock tree stage's output of trial 5
is the same file). Trial 5 routed but missed the specification's idle
limit: its clock tree drew 5.46 mW at idle against 4.78 mW in release 1.6
rebuilt (25.28 mW, 15.9%; every other kind within 0.3 mW), and trial 4,
with the wider mouth at half density, drew 5.02 mW. The release layout
is trial 4. Placement and global route repeat exactly at four and five
threads.

The spare flops' reset fix (the pclk spares took the tie-high net that
the slave's flops without a reset share, because those outnumber its
reset flops) moved the placement, and neither trial with it routed
(trials 6 and 7), so it was withdrawn. The two ``apb`` spare flops keep
their reset pins tied high, as in release 1.6, where ``make spare-check``
passed only because that tie net also fed functional flops; it now fails
on them.

Sign-off and own checks
-----------------------

The tile is the team build of a4b4ac9, built again with the same DEF and
GDS at 64ddb9b and bacd9ad; the top is the team build of bacd9ad, whose
final DEF is the same file as trial 4's. A clean clone of bacd9ad built
both levels in CI with the same DEF as the team build (tile
``6cd61b2bd0c7``, top ``1ed992991df0``). The figures are the team build's.

==========================================  ==========================  ==========================
figure                                      release 1.6                 release 1.7
==========================================  ==========================  ==========================
tile sign-off setup / hold                  +0.551 / +0.115 ns          +0.461 / +0.093 ns
tile sign-off, shift (worst path)           not timed from ``scan_en``  +15.68 ns (``scan_en``)
top sign-off setup / hold, func             +0.216 / +0.109 ns          +0.418 / +0.096 ns
top sign-off, capture                       +0.216 / +0.109 ns          +0.418 / +0.096 ns
top sign-off, shift                         +0.448 / +0.109 ns          +0.672 / +0.096 ns
top sign-off, ``scan_en`` in shift          not timed                   +1.036 / +0.448 ns
flat with fill, func and capture            +0.053 / +0.077 ns          +0.140 / +0.004 ns
flat with fill, shift                       +0.335 / +0.077 ns          +0.343 / +0.004 ns
                                                                        (``scan_en``)
clock spread at the tiles' edges            0.257 / 0.244 ns            0.217 / 0.140 ns
idle, typical / slow / fast                 15.9 / 16.0 / 15.7%         15.8 / 15.9 / 15.6%
25% occupancy, typical / slow / fast        44.1 / 44.2 / 43.9%         44.1 / 44.2 / 43.9%
idle power, cells and clock tree (typ.)     25.28 mW                    25.21 mW
full load, cells and clock tree (typ.)      158.99 mW                   159.28 mW
glitch check (lanes of one tile)            failed at start-up          PASS, +21.3% at full
                                                                        load, 0.0% at idle
flops behind clock gates                    98.0% of functional flops   98.0% (synthesized)
spare groups, tile / top                    32 / 90                     32 / 91
worst distance to a spare group             142.6 / 141.8 um            142.9 / 141.8 um
==========================================  ==========================  ==========================

``scan_en`` reaches the scan enables through a series chain of about
eighty ``sg13g2_buf_1`` that the timed placement built while ``scan_en``
was held at 0; the new shift constraints time it after the chain is
built. In flat timing with fill its worst path in shift mode reaches a
link's input register 0.343 ns before the 40 ns edge, which makes it the
worst shift path of the block.

Own checks on the team build pass, except: the power ratio checks fail on
this project's 14% idle target, as before; ``make spare-check`` fails at
the top on the three ``apb`` spare flops (spare-apb-reset); the hand-off
stops at the top's spare list, which refuses the same flops, so the
hand-off read-back and its planted faults did not run. The floorplan
check failed at first on chain 16, whose last flop is the load of the
held write data (a qualified crossing that the sign-off accepts); the
check now takes the qualified crossings from the sign-off's
configuration, and a planted fault with a real other-clock source still
fails it.

Not checked, dropped, open
--------------------------

* The spare flops' reset fix is withdrawn (spare-apb-reset), so the
  spare check and the hand-off fail at the top in this release.
* The hand-off read-back, the kit's extra DRC rules and the stricter
  antenna survey at 20 were not run on the release 1.7 GDS. ``make
  strict-antenna`` passed on it (no port net over 150, worst ratio on the
  die 199.4, 1,742 markers over 150 inside the tile or off port nets).
* ``scan_en``'s series buffer chain meets its budget with 0.34 ns in
  flat timing; a buffer tree would give it room.
* The flow's shift-mode repair leaves ``scan_en``'s crossing arrivals out,
  which the sign-off bounds; the layout otherwise depends on choices that
  the repair took on the same slacks.
* The route still depends on the room at the pair channel mouths, and a
  change upstream of the placement can need this layout work again.
* Earlier open items are unchanged: the 14% idle target, the full load
  with every glitch counted, the spare flops' clock power, the loss-rule
  bounds in the bench (E12 to E14), the unchecked access after ``presetn``
  with ``rst_tp_n`` low (F2, M7), the Liberty revision gap, no crosstalk
  analysis, corner parasitics scaled from the nominal extraction, and
  survivors 15, 17, 25, 95 and 100 of the sign-off's mutants.
