Release 1.1
===========

Release 1.1 is commit 4ea8adf, the second cut. The first cut, commit
f405edc (below), signed off at both levels but failed two of the release's
own bars: the clock spread across the tiles' edges (0.461 ns against
0.3 ns) and the port-net antenna margin (two link input gates at 168.5
and 198.6 against 150). The second cut changes the top's flow only
(commit a4e1d0b), and 4ea8adf adds the top's sign-off record of the new
layout (``signoff run --record``: cell area 693,435 um2 against 708,634,
setup +0.282 ns, hold +0.078 ns). The RTL is the RTL of release 1.0
(commit 13efe98), unchanged, and the tile is that of the first cut (GDS
SHA-256 d2c765c1...).

Release 1.1 adds metal fill at both levels with the kit's density rules in
both sign-offs, an antenna diode at every gate of a net that reaches an
input port, a testbench of the tile's own, and exact APB wait states that
the top's bench checks. The flow changed at both levels: the fill stage,
Metal3 fill bands and an ECO stage in the tile, and at the top a setup
repair, port hold margins, SRAM input slews and the tiles' clock pins in
the ECO, port-net gates held during the repairs after global route, and a
TopMetal2 strap pitch of 30.24 um. Record "Metal fill and density" gives
the runs that led to the first cut.

What the second cut changed
===========================

Clock spread. On the routed first cut the top's clock branches came out
later than their estimate at the tree stage (the link logic's by about
0.29 ns, the tower logic's by 0.14 ns), while the tiles' clock pins came
out 0.085 ns earlier; on the second cut's first try the fill delayed the
top's latest registers by a further 0.125 ns, its earliest capturing ones
by 0.04 ns and the tiles' clock pins by 0.035 ns (flow's extraction before
and after fill). The tree stage had balanced the tiles against the
estimate, so the tiles clocked their registers early. The top's ECO stage
now reads the extracted wires and puts buffers ahead of each tile's clock
buffer (``flow/top/tile_clocks.tcl``) until the tile's registers (its
clock pin's arrival plus the insertion delay of its timing view at the
pin's slew) sit midway between the latest top register launching into the
tile and the earliest capturing from it, 0.05 ns later for the fill. Tiles
0 and 1 took one buffer, tiles 2 and 3 two. A first try aimed at the
middle of all top registers that exchange data with the tiles and reached
0.295 ns (slow); the per-tile aim with the fill allowance reached 0.243 ns.
The layout tool's own clock tree repair on the routed first cut undid its
round on ``clk_tp`` and changed nothing (log excerpt in ``tools/``). The
ECO stage's log on the second cut (slow corner, late arrivals, on the
flow's extraction of the routed top scaled by 1.12 as the sign-off scales
it, before fill)::

    u_tile_0: latest launching top register 2.960 ns, earliest capturing 2.616 ns, aim 2.838 ns;
     1 more buffer(s), clock pin at 1.090 ns, insertion 1.763 ns, registers from 2.666 to 2.853 ns
    u_tile_1: latest launching top register 2.968 ns, earliest capturing 2.644 ns, aim 2.856 ns;
     1 more buffer(s), clock pin at 1.095 ns, insertion 1.764 ns, registers from 2.672 to 2.859 ns
    u_tile_2: latest launching top register 3.012 ns, earliest capturing 2.648 ns, aim 2.880 ns;
     2 more buffer(s), clock pin at 1.141 ns, insertion 1.725 ns, registers from 2.607 to 2.865 ns
    u_tile_3: latest launching top register 2.960 ns, earliest capturing 2.653 ns, aim 2.857 ns;
     2 more buffer(s), clock pin at 1.125 ns, insertion 1.724 ns, registers from 2.616 to 2.849 ns
 The tiles now clock later, so the
paths from the tiles into the top need fewer hold cells (958 fewer, cell
area 693,435 against 708,634 um2).

Port-net antennas. The first cut's ECO hold repair had made two link input
gates delay cells and legalized them 240 um from their diodes. The gates
on input ports' nets (491) are now dont_touch while the global-route and
ECO repairs run (``flow/top/port_loads.tcl``), so hold is mended behind
them; the stricter antenna check finds none over 150.

Clean checkout
==============

In a clean clone of the repository with an empty ``build/``, ``make synth
tile-final top-final THREADS=8`` at a4e1d0b built both levels from the RTL
to GDS (478 s); the clone was then brought to 4ea8adf, which changes only
``runs/signoff.csv``, and ``make signoff THREADS=8`` ran the sign-off
command on each level and then the own checks, without rebuilding a
layout (1,559 s). The GDS of both levels is bit-identical to the team's
runs (SHA-256: top 7239873f..., tile d2c765c1...).

=========================================  ==========================================================
run                                        result
=========================================  ==========================================================
sign-off, tile                             SIGNOFF PASS, 27 passed; setup +0.489 ns, hold +0.130 ns;
                                           density and the kit's extra rules in its drc
sign-off, top                              SIGNOFF PASS, 30 passed; setup +0.282 ns, hold +0.078 ns,
                                           density in its drc, die 5,695,090 um2 (goal at most
                                           5,705,000), record within bounds
hand-off read-back, 8 sessions             pass; tile +0.226/+0.113 ns, top +0.079/+0.067 ns (func);
                                           shift tile +18.868/+0.113 ns, top +1.060/+0.069 ns
hand-off read-back planted faults          each failed as it must
LEF antenna figures, both levels           pass; tile 480 and top 748 signal pins, 4 unread inputs
flat timing, both modes, slow and fast     pass; func setup +0.079 ns, hold +0.067 ns; shift hold
                                           +0.026 ns
clock spread across the tiles' edges       pass; largest pair 0.243 ns (slow) and 0.227 ns (fast)
                                           against 0.3 ns
TopMetal2 spacing                          pass
floorplan check, both levels               all passed; aspect 1.50
scan shift                                 tile 4 of 4 chains, top 21 of 21 chains
four-state reset check                     XCHECK PASS
gating share (routed netlists)             97.6% of at least 90%
power ratios (routed, typical corner)      idle 15.8%, 25% occupancy 37.6%; pass
each own check's planted faults            each failed as it must
=========================================  ==========================================================

The read-back was then extended to the typical corner (commit 796d035,
``flow/handoff.mk`` only) and ``make handoff-check`` run again in the same
clone on the same views: twelve sessions, all passing; at the typical
corner tile func +1.315/+0.189 ns, shift +19.419/+0.188 ns, top func
+1.903/+0.204 ns, shift +3.387/+0.166 ns (setup/hold); the slow and fast
sessions gave the figures above again.

Flat timing without fill (the same clean checkout, the levels' SPEF before
the fill stage): func +0.170/+0.066 ns, shift hold +0.026 ns, clock spread
0.220 ns (slow) and 0.205 ns (fast). The fill costs the worst top path, a
clock gate's enable in the link logic, 0.09 ns; the sign-off's extraction
leaves the fill out (first cut, below).

Release bars
============

``signoff run signoff/NAME.toml --release`` in the team's checkout on the
same layouts (GDS identical to the clean checkout's), each with its own
output folder, one after the other (excerpts
``runs/signoff/*_release.txt``):

=====  ==========================================  ==========================================
level  verdict                                     figures
=====  ==========================================  ==========================================
tile   SIGNOFF PASS, release: 28 passed, the lock  setup +0.489 ns, hold +0.130 ns; density
       among them                                  and the kit's extra DRC rules in its drc
top    SIGNOFF PASS, release: 31 passed, the lock, setup +0.282 ns, hold +0.078 ns; density in
       the die-area goal and the record among      its drc; lead 256 and 255 latencies 23 and
       them                                        22 cycles
=====  ==========================================  ==========================================

At the top a release leaves the kit's extra DRC rules out above 10,000
cells, and the tile is a black box checked by its own report; the extra
rules were run apart (next section). The sign-off does not run the own
checks, so its release verdict does not cover them; they passed in the
clean checkout (above).

Checks that routine runs leave out
==================================

The kit's extra DRC rules (``decks.extra_rules``) on the top's filled GDS
of the second cut, with a copy of the top's sign-off configuration in the
build folder that sets it, ``--only drc``: 862 rules and the density
rules, pass, 1,064 s (18 minutes with 4 cores). The tile's sign-off runs
them routinely (pass, above).

The stricter antenna check (``make strict-antenna``, 922 s) on the top's
merged GDS of the second cut: 493 nets from 493 input ports reach 982
cells, and none of them is under a marker over 150; 1,322 markers at the
lowered limit, no marker over 220, worst ratio 199.7 (Metal4) on a net
inside the core. PASS.

CI (``.ci/run`` with an empty home folder, clean clones) passed on a4e1d0b
in 972 s, on 01bde9b in 992 s and on e21d886 (typical-corner read-back
added) in 994 s.

First cut
=========

The first cut is commit f405edc (its CI run is on 611049f, which changes
only the stricter antenna check's planted port-net case). Its figures stay
here as they were measured.

Clean checkout, first cut
-------------------------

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

Layouts before and after fill, first cut
----------------------------------------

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

Release bars, first cut
-----------------------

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

Checks that routine runs leave out, first cut
---------------------------------------------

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

* The first cut's clock spread (0.461 ns) and port-net antenna misses are
  mended in the second cut (above); both stay recorded as the first cut's
  results.
* The tiles' clock aim allows 0.05 ns for what the fill adds to the top's
  late branches, measured on the second cut's first try. Another layout's fill
  may add more or less; the clock spread check on the filled layout shows
  the result (second cut: 0.243 ns).
* On the second cut the top's own timing with fill on the flow's
  extraction was not taken; flat timing and the read-back, both on the
  filled parasitics, stand for it.
* Rows E12 to E14 of the design review stay open (the bench checks bounds
  there). The sign-off and the flow read different revisions of the kit's
  cell Liberty; no crosstalk analysis was run; the corner parasitics are scaled from one
  nominal extraction (integration notes, open items).
* The SRAMs carry no fill of the macro's, and their own layouts were not
  judged against the fill rules by this project; the density windows over
  them pass with the fill around them.
* The tile's sign-off takes its power from the first run of its bench
  (``test=reset``), which is not a workload.
* The interface gives no wait-state figure for an access after
  ``presetn`` rises while ``rst_tp_n`` is still low; the bench counts its
  two such accesses without a check (design review, F2).
