Release 1.1
===========

Release 1.1 is commit f405edc (its CI run is on 611049f, which changes only
the stricter antenna check's planted port-net case, see below). It adds metal fill at both levels with
the kit's density rules in both sign-offs, an antenna diode at every gate
of a net that reaches an input port, a testbench of the tile's own, and
exact APB wait states that the top's bench checks. The RTL is the RTL of
release 1.0 (commit 13efe98), unchanged. The flow changed at both levels:
the fill stage, Metal3 fill bands and an ECO stage in the tile, and at the
top a setup repair, port hold margins and SRAM input slews in the ECO and
a TopMetal2 strap pitch of 30.24 um. Record "Metal fill and density" gives
the runs that led there.

Clean checkout
==============

``make signoff THREADS=8`` from a clean checkout of f405edc, in a folder of
its own with an empty ``build/``, built both levels from the RTL to GDS,
ran the sign-off command on each and then the own checks, in 2,015 s. The
GDS of both levels is bit-identical to the one of the ``--record`` runs
(SHA-256 compared). ``make signoff`` stopped with exit 2 at the first own
check that failed, the clock spread; the own checks after it were then run
in the same checkout with ``make -k``.

=========================================  ==========================================================
run                                        result
=========================================  ==========================================================
sign-off, tile                             SIGNOFF PASS, 27 passed; setup +0.489 ns, hold +0.130 ns;
                                           density and the kit's extra rules in its drc
sign-off, top                              SIGNOFF PASS, 30 passed; setup +0.237 ns, hold +0.110 ns,
                                           density in its drc, die 5,695,090 um2 (goal at most
                                           5,705,000), record within bounds
hand-off read-back, 8 sessions             pass; tile +0.226/+0.113 ns, top +0.138/+0.089 ns
hand-off read-back planted faults          each failed as it must
LEF antenna figures, both levels           pass; tile 480 and top 748 signal pins, 4 unread inputs
flat timing, both modes, slow and fast     pass; func setup +0.144 ns, hold +0.039 ns; shift hold
                                           +0.000 ns
clock spread across the tiles' edges       **FAIL**: largest pair 0.461 ns (slow) and 0.312 ns
                                           (fast) against 0.3 ns
TopMetal2 spacing                          pass
floorplan check, both levels               all passed; aspect 1.50
scan shift                                 tile 4 of 4 chains, top 21 of 21 chains
four-state reset check                     XCHECK PASS
gating share (routed netlists)             97.6% of at least 90%
power ratios (routed, typical corner)      idle 15.9%, 25% occupancy 37.7%; pass
each own check's planted faults            each failed as it must
=========================================  ==========================================================

The clock spread fails on pairs from the top into the tiles: the top's
registers arrive from 2.520 to 3.043 ns at the slow corner (mean 2.665 ns)
and the tiles' from 2.413 to 2.640 ns, and the latest top registers, the
link logic's ``read_word`` registers, launch 0.461 ns after the tile
register that captures their data (``u_align.g_link[7].u_link.read_word[2]``
into ``u_tile_2``). Release 1.0 measured 0.193 ns. Sign-off, flat timing and
the read-back all meet timing with this skew, since it helps hold and costs
setup that is there, but the check's bound, the tiles' own 0.3 ns, is not
met. The top's clock tree was not rebuilt for it in this release.

CI (``.ci/run`` with an empty home folder, clean clone of 611049f) passed
in 1,084 s while the clean sign-off ran beside it. On f405edc it had
failed in the stricter antenna check's planted port-net case, which named
the tile's LEF before any layout is built; 611049f takes the cells' LEF
there.

Layouts before and after fill
=============================

The sign-off's extraction leaves the fill out: on the tile's DEF without
fill, ``--only slack`` gave the same setup and hold to the picosecond as on
the filled one (+0.489 and +0.130 ns). The fill's effect is therefore given
by the flow's extraction, which counts it (on the tile of a trial layout,
the total net capacitance rose by 1.75% with Metal2 and Metal3 fill), by
flat timing on the flow's parasitics, and by the hand-off read-back:

=======================================  ================  ================
setup / hold, ns                         without fill      with fill
=======================================  ================  ================
tile, flow's extraction (nominal)        +0.49 / +0.11     +0.45 / +0.11
top, flow's extraction (x1.12 / x0.88)   +0.17 / +0.09     +0.14 / +0.09
flat timing, func, slow / fast           +0.174 / +0.054   +0.144 / +0.039
flat timing, shift, hold at fast         -0.001 (fails)    +0.000
read-back of the views, tile func        \-                +0.226 / +0.113
read-back of the views, top func         \-                +0.138 / +0.089
sign-off, tile (fill not extracted)      +0.489 / +0.130   +0.489 / +0.130
sign-off, top (fill not extracted)       +0.237 / +0.110   +0.237 / +0.110
=======================================  ================  ================

Release bars
============

``signoff run signoff/NAME.toml --release`` in the team's checkout on the
same layouts (GDS identical to the clean checkout's), each with its own
output folder (excerpts ``runs/signoff/*_release.txt``):

=====  ==========================================  ==========================================
level  verdict                                     figures
=====  ==========================================  ==========================================
tile   SIGNOFF PASS, release: 28 passed, the lock  setup +0.489 ns, hold +0.130 ns; density
       among them                                  and the kit's extra DRC rules in its drc
top    SIGNOFF PASS, release: 31 passed, the lock  setup +0.237 ns, hold +0.110 ns; density in
       and the die-area goal among them            its drc; lead 256 and 255 latencies 23 and
                                                   22 cycles
=====  ==========================================  ==========================================

At the top a release leaves the kit's extra DRC rules out above 10,000
cells, and the tile is a black box checked by its own report; the extra
rules were run apart (next section). The sign-off does not run the own
checks, so its release verdict does not cover the clock spread.

Checks that routine runs leave out
==================================

The kit's extra DRC rules (``decks.extra_rules``) on the top's filled GDS,
with a copy of the top's sign-off configuration in the build folder that
sets it, ``--only drc``: 862 rules and the density rules, pass, 1,113 s.
The tile's sign-off runs them routinely (pass, above).

The stricter antenna check (``make strict-antenna``) on the top's merged
GDS, with the metal limit lowered to 150 (1,364 markers reported, most of
them one gate counted at each metal above it): no marker over 220, worst
ratio 199.8 inside the core, and two gates on nets from input ports over
150, so the check fails: ``input6837`` on ``link_data[18]`` at 168.5 and
``input6860`` on ``link_data[20]`` at 198.6. Both are below the kit's 200
(record "Metal fill and density").

Open and not checked
====================

* The clock spread across the tiles' edges is 0.461 ns against its bound
  of 0.3 ns (above).
* Two port-net gates read antenna ratios of 168.5 and 198.6 against 150.

* The SRAMs carry no fill of the macro's, and their own layouts were not
  judged against the fill rules by this project; the density windows over
  them pass with the fill around them.
* The tile's sign-off takes its power from the first run of its bench
  (``test=reset``), which is not a workload.
* The interface gives no wait-state figure for an access after
  ``presetn`` rises while ``rst_tp_n`` is still low; the bench counts its
  two such accesses without a check (design review, F2).
