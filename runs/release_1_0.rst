Release 1.0
===========

Release 1.0 is commit 13efe98. Everything below was run on that commit,
the sign-off and the hand-off from a clean checkout of it in a folder of
its own with an empty ``build/``. The layouts are bit-identical to the ones
of the ``--record`` runs in the same commit (SHA-256 of both GDS files and
the top's DEF compared), so the other runs below were made on those.

Clean checkout
==============

``make signoff THREADS=8`` built both levels from the RTL to GDS, ran the
sign-off command on each, and then every own check, in 1,429 s. It ended
with exit 0.

=========================================  ==========================================================
run                                        result
=========================================  ==========================================================
sign-off, tile                             SIGNOFF PASS, 27 passed; setup +0.186 ns, hold +0.048 ns
sign-off, top                              SIGNOFF PASS, 30 passed; setup +0.448 ns, hold +0.120 ns,
                                           die 5,695,090 um2 (goal at most 5,705,000)
flat timing, both modes, slow and fast     pass; func setup +0.214 ns, hold +0.082 ns
clock spread across the tiles' edges       pass; largest pair 0.193 ns against 0.3 ns
TopMetal2 spacing                          pass; 64 lines of 4 um, none wide
floorplan check, both levels               all passed; aspect 1.50 (1.497), tile 68.2% at placement
scan shift                                 tile 4 of 4 chains, top 21 of 21 chains
four-state reset check                     XCHECK PASS
gating share (synthesized netlists)        97.6% of at least 90%
power ratios (routed, typical corner)      idle 15.3%, 25% occupancy 37.1%; pass
hand-off read-back, 8 sessions             pass; tile +0.121/+0.019 ns, top +0.237/+0.086 ns
each own check's planted faults            each failed as it must
=========================================  ==========================================================

The sign-off's lock check had nothing to compare in the clean checkout's
folder, so it is not applicable there; the ``--release`` runs below compare
the lock.

``make handoff`` in the same checkout then found every view made (the
read-back builds them) and collected GDS, LEF, Liberty at three corners,
netlist, SPEF at three RC corners and stand-alone SDC by mode for both
levels under ``build/handoff/``, with a SHA256SUMS file for each.

Release bars
============

``signoff run signoff/NAME.toml --release`` in the team's checkout at the
release commit, on the same layouts, each with its own output folder:

=====  ==========================================  ==========================================
level  verdict                                     figures
=====  ==========================================  ==========================================
tile   SIGNOFF PASS, release: 28 passed, the lock  setup +0.186 ns, hold +0.048 ns; the kit's
       among them                                  extra DRC rules run (862 rules)
top    SIGNOFF PASS, release: 31 passed, the lock  setup +0.448 ns, hold +0.120 ns; lead 256
       and the die-area goal among them            and 255 latencies 23 and 22 cycles
=====  ==========================================  ==========================================

At the top a release leaves the kit's extra DRC rules out above 10,000
cells, and the tile is a black box checked by its own report; both are
notes of the run, not open items, and the extra rules were run apart
(next section). Nothing was open at either level.

Checks that routine runs leave out
==================================

The kit's extra DRC rules (``decks.extra_rules``) on the top's GDS, with a
copy of the top's sign-off configuration in the build folder that sets it,
``--only drc``: 862 rules, pass, 2,309 s on one core for the extra decks
(5.2 GB). The tile's sign-off runs them routinely (862 rules, pass). The
cells inside the tile and the SRAMs are black boxes to the top's run.

The stricter antenna check (``make strict-antenna``) on the top's merged
GDS: no marker (936 s, 3.4 GB). The deck reports no ratio under its
limit, so two surveys lowered the metal rule's limit to 100 and 150
(``make strict-antenna ANTENNA_SURVEY=100`` and ``150``; 7,313 and 2,244
markers, most of them one net counted at each metal above it). The worst
cumulative ratio on the die is 199.9, against 200, on Metal5 at
(176.70, 1146.10) um, where the link input buffers input7747, input7764,
input7745 and input7765 stand in the link strip. Nothing is over the
limit, so the flow was not changed; the margin is small there.

Not checked
===========

Metal density at either level; the typical corner in the hand-off
read-back; crosstalk; a chip-level tool reading the GDS or the LEF. The
open rows of the design review (E12 to E14) and the two surviving mutants
stand as the README lists them.
