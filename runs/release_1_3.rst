===========
Release 1.3
===========

Release 1.3 measures power from the simulated activity of every net, judges
both power ratios on it, and brings back the port-net antenna margin that
release 1.2 lost. The design (RTL, constraints, tile layout) is the one of
release 1.2. The top's layout changed only in where the port diodes go.

Activity of every net
---------------------

The routed netlists of the top and its four tiles, as the hand-off writes
them (scan, clock gates, clock trees, hold and repair buffers, diodes), are
simulated flat under the top testbench with the kit's cell and SRAM models
and no delays. The simulator counts each net's activity from a given time
to the end of the run, so each window is the difference of two runs of the
same test, one counted from the window's start and one from its end. The
windows are the ones the bench prints as its FIGURE lines (``workload``,
``partial`` and ``idle`` start and end), which the RTL run of the same test
gives first and both gate-level runs must print again. Every net's count is
then given to every pin on the net (``scripts/net_activity.py``), and the
power report reads it with the routed parasitics at each corner (``make
power-routed``, ``make power-corners``). Zero-width pulses are not counted
(a reconvergent XOR was seen to count none), so glitches are left out.

The check fails on a bench run that did not end in BENCH PASS, on a window
that a run does not print or prints differently, on a line of either
activity file that it cannot parse, on a net that only one run has, on a
negative difference, and when fewer than 95% of the report's pins get
their activity from the simulation. CI runs the idle window on the
synthesized netlists and four planted faults (a log without BENCH PASS, a
garbled line, a window the runs do not print, the design sought in the
wrong scope), each of which fails as it must (``make
gate-activity-window negative-gate-activity``).

On the release layouts every one of the report's 533,716 pins takes its
activity from the simulation (the top's ports included), in all three
windows. 448 nets are unknown for part of a window: the configuration read
data register's 32 bits, the buffers behind them, and the SRAMs' port A
read outputs, which nothing reads. Their known time counts.
The six gate-level runs take 10 to 30 s each on four threads.

Power by both methods
---------------------

Release 1.3 layouts (team build of the release commit, the same GDS as the
clean run below), cells and clock tree in mW, SRAMs apart:

==========  ==========  ======  ========  =====  ==========  ==========
method      corner      full    partial   idle   partial of  idle of
                                                 full        full
==========  ==========  ======  ========  =====  ==========  ==========
simulated   slow        127.27  60.98     28.23  47.9%       22.2%
simulated   typical     151.29  72.10     33.09  47.7%       21.9%
simulated   fast        182.17  86.14     39.08  47.3%       21.5%
propagated  slow        223.51  81.06     28.45  36.3%       12.7%
propagated  typical     263.73  95.57     33.42  36.2%       12.7%
propagated  fast        319.92  115.04    39.64  36.0%       12.4%
==========  ==========  ======  ========  =====  ==========  ==========

The SRAMs add 91.9, 109.6 and 140.6 mW at full load (slow, typical, fast).
Release 1.2's layouts give the same simulated figures within 0.4 mW
(150.93, 71.84 and 32.99 mW typical).

By unit, typical corner, four tiles summed, in mW (``make
power-methods``, ``build/power/methods.txt``):

=================================  ======  ======  ======  ======  ======  ======
unit                               full    full,   25%     25%,    idle    idle,
                                           prop.           prop.           prop.
=================================  ======  ======  ======  ======  ======  ======
tile: lane L0                      8.03    4.56    4.99    1.84    3.37    0.89
tile: lanes L1 to L7               96.51   206.31  27.09   49.52   0.65    0.67
tile: lane hit tags                3.19    2.34    3.58    2.81    1.08    0.73
tile: other (gates, tags, config)  4.21    4.21    3.42    3.56    2.88    2.88
top: link receive and SRAM write   19.62   23.05   18.58   21.80   16.96   20.07
top: link SRAMs' pins and clocks   3.63    3.65    3.36    3.39    2.94    2.97
top: tile inputs                   1.16    0.31    1.06    0.31    0.90    0.30
top: tower finishing               10.11   13.59   6.14    7.72    1.46    1.50
top: stream output                 3.56    4.10    2.70    3.08    1.68    1.90
top: other (align, config, scan)   1.26    1.60    1.19    1.54    1.16    1.51
total, cells and clock tree        151.29  263.73  72.10   95.57   33.09   33.42
=================================  ======  ======  ======  ======  ======  ======

The clock tree, leaves and gates come out equal by both methods (the clock
pins take the same activity either way). The differences lie elsewhere:

* Lanes L1 to L7 at load: propagated through the gain multiply, the
  interpolation and the accumulators, the activity grows to 7 to 11
  transitions a cycle at the product registers' D pins (record "Power
  recovery"), while the simulation counts only changes of settled values.
  The propagated estimate so puts 110 mW more into the lanes at full load
  (L3 alone 98.8 against 25.7 mW), almost all of the difference in full
  load.
* The sample path into the tiles (top tile inputs, lane L0, hit tags): the
  activity that the propagated estimate carries through the read data
  mask into the tile pins comes out near zero, so it leaves out the sample
  nets, which at idle draw 5.4 mW simulated against 1.9 mW propagated.
* Link receive and tower finishing: propagation through the links'
  control logic gives about 3 mW more than the simulation in every
  workload, and through the finishing multiply 3.5 mW more at full load.

At idle the two effects nearly cancel (33.09 against 33.42 mW). At full
load the simulated figure is 43% lower, so both ratios rise by about 9
and 11 points.

Glitches
--------

``make power-glitch`` simulates the same flat design with one tile
(``u_tile_0``) annotated from its SDF at the typical corner, its clock
network kept ideal, and compares that tile's power with its zero-delay
figure over the same windows. On the release 1.2 tile, which release 1.3
keeps bit for bit, the lanes draw 26.22 mW zero-delay and 32.06 mW with
delays at full load (+22.3%, L3 alone +52%), and 0.6% more at idle. The
top was not simulated with delays, because the locked testbench expects
the APB side at zero delay (record "Glitch power of the lanes"). If the
four tiles glitch alike, full load with the tiles' glitches is about
151.3 + 4 x 5.9 = 175 mW, under the 242 mW target of release 1.2, but the
top's glitches are not measured, so the row ``power-full-load`` stays
open.

Ratio recovery
--------------

Both ratios miss on the simulated activity: idle is 21.9% of full load
(limit 16%, target 14%) and 25% occupancy 47.7% (limit 45%). The idle
breakdown points at the cause. At idle every link word still goes through
the input register, the SRAM, the read data register and across the die
into the tiles' threshold compares, because the hit decision is made in
the tiles. Those units (link receive, the SRAMs' pins, tile inputs, lane
L0 and the hit tags) draw 25.3 mW at idle, 16.7% of full load, before
anything else is counted. The rest of idle, 7.8 mW, is the clock tree up to
the gates, the tags that follow every frame, the finishing and the output
streams. Three attempts took the remaining cost from the breakdown, each
judged on simulated activity at global route (typical corner, against
147.22 / 69.75 / 31.88 mW for release 1.2 at that stage):

===============================  =======  =======  =======  ===============================
attempt                          full,    25%, of  idle,    outcome
                                 mW       full     of full
===============================  =======  =======  =======  ===============================
smaller buffers on the sample    156.43   48.4%    22.7%    worse: the nets' power is wire,
pins (record "Idle power:                                   repair rebuilt the tile's tree;
buffers on the data nets ...")                              backed out
each lane's entry fenced beside  149.46   46.4%    20.6%    tile routes over capacity on
its sample pins (record "Idle                               1,191 edges, routed top failed
power: each lane's entry ...")                              setup by 2.34 ns; backed out
idle-closed clock gates at the   149.22   46.9%    20.8%    part of the gain is a higher
root of the tile's tree (record                             full load; top's ECO stopped,
"Idle power: clock gates at the                             flat setup -0.90 ns; not kept
root")
===============================  =======  =======  =======  ===============================

None came near the limits, and each cost timing or routing at the top, so
none was kept. The idle floor above leaves the limits out of reach of
placement and clock-tree changes. Reaching 16% needs about 9 mW less at
idle without the same saving at full load, which only a change of the
architecture gives, for example deciding hits before the SRAMs so that
idle words stop there; no such change was made. The best figures and this
cause stand in ``signoff/pending``.

Port-net antenna margin
-----------------------

Every gate on a net from an input port now keeps a diode's width of free
sites beside it from placement on, and its diode is put there at global
route without legalization; gates and diodes are locked through the later
repairs, and the stage fails if a gate stands more than 1.0 um from its
diode. All 492 port gates abut their diodes in the final layout (release
1.2 had 124 more than 4 um off, up to 51 um). ``make strict-antenna``
passes: no port net over 150, and surveys of the deck at 100 and 50 found
the worst port net at 59.4 (``link_data[245]``, release 1.2 167.3); the
worst ratio on the die is 199.9, on Metal4 inside the top, under the kit's
200 (record "Top: port diodes beside their gates"). The first global route
overflows on 1,808 gcell edges against 2,072, and setup after fill in the
flow reads +0.14 ns against +0.08.

Release runs
------------

The release commit is 2e6e306. It adds to 3cf4a8c only the sign-off record
of the layouts (``runs/signoff.csv``, written by ``signoff run --record``
on the team build: tile 27 items and top 30, SIGNOFF PASS). A clean clone
of 3cf4a8c built both levels (``make synth tile-final top-final``, 9
minutes on four threads), was fast-forwarded to 2e6e306 and then ran
``make signoff`` (43 minutes on eight threads). Its GDS are the team
build's bit for bit (tile d9b2d32d5a84, the release 1.2 tile; top
1a2e4adc2c1a).

* Sign-off: SIGNOFF PASS ``tpg_tile`` (28 items, the record included) and
  ``tpg_top`` (31 items, lock, levels, goals and record included). Top
  setup +0.275 ns, hold +0.117 ns; tile +0.486 / +0.113 ns; static drop
  0.178% at the top, 0.115% in the tile.
* Own checks, all run (``make -k``): flat timing with fill +0.124 /
  +0.090 ns (func) and +1.021 / +0.090 ns (shift), clock spread 0.189 /
  0.107 ns, TopMetal2 spacing, the hand-off read-back in twelve sessions
  (tile +0.124 / +0.093 ns, top +0.136 / +0.090 ns at the slow and fast
  corners), the LEF antenna figures (480 and 748 pins), scan shift through
  4 and 21 chains, the four-state check, the floorplan check, gating share
  98.2%, the glitch power (lanes +22.3% at full load, +0.6% at idle), the
  propagated power ratios at all three corners, and every planted fault of
  these checks. The simulated power ratios fail at all three corners, as
  listed, so ``make signoff`` ends with an error.
* ``signoff run --release`` on the clean build: SIGNOFF PASS ``tpg_tile`` (28 items, the lock included) and ``tpg_top`` (31 items, lock, die-area goal and record included), excerpts in ``runs/signoff/*_release.txt``.
* The kit's extra DRC rules on the top's filled GDS (a build-folder copy of
  the configuration with ``extra_rules`` set, ``--only drc``, four cores):
  862 rules and density, no error, 1,180 s, with the tile as a black box
  that passed in its own sign-off. A first run, started before the tile's
  sign-off existed in that build, merged the whole tile into the checked
  GDS and had not finished its maximal deck after 100 minutes on one core;
  it was stopped and run again once the tile had passed.
* ``make strict-antenna`` on the clean build: PASS, no gate on a port net over 150, worst ratio on the die 199.9 (Metal4), 1,386 markers over 150 all inside the tile or off port nets and under 220 (18 minutes, one core). The surveys at 100 and 50 that name the worst port net (59.4) were run on the same GDS in the record "Top: port diodes beside their gates".
* CI (``.ci/run`` from a clean clone with an empty home folder): passed on
  3cf4a8c in 1,167 s while the sign-off record ran beside it, and on
  a969583 (the release record and documents) in 1,101 s.

Not checked
-----------

* Glitches in the top, and in the tiles other than ``u_tile_0`` (taken as
  alike), and the partial-load window with delays.
* Power with the activity of the slow or fast corner's own timing; every
  corner uses the same zero-delay activity.
* Placement seeds: one seed of each attempt, and the attempts' tile trees
  moved by up to 0.6 ns over three seeds of the unchanged tile.
* An architectural change for the idle floor (hit decisions before the
  SRAMs) was not attempted.
