=====================================
Idle power: clock gates at the root
=====================================

At idle the tile's lanes see pedestal noise only, so the branches behind the
L0 gates, the lane gates, the lane constants gates and the tile's
configuration gates are closed, as are those behind the tower finishing
gates at the top. The part of the clock tree that leads up to these gates
runs in every workload. On the release 1.2 layouts it takes 4.62 mW of the
32.99 mW that cells and clock tree draw at idle. This record tests whether
holding those gates next to the root of the tree, so that the always-running
part stays short, moves that power into the gated branches.
The change was not kept (section Results). Its commit, named 48d437b below,
stays on a side branch and is not part of the repository's history; the
section Change describes its script.

Method
------

Power is the simulated-activity estimate at the typical corner
(``make power-estimate``, with ``power_breakdown.py`` for units and kinds),
four tiles summed, in mW. Slacks are the flow's, setup at the slow corner
and hold at the fast one, in ns. The runs are named as follows.

* *Release groute*: the release 1.2 databases of both levels taken through
  the present global-route stages, then ``make power-estimate
  POWER_STAGE=groute`` with the netlists and SPEF files of those runs. The
  figures first taken for release 1.2 at global route (151.56, 71.53 and
  32.39 mW) came from a scratch script that read the databases without the
  stage's extraction settings, and are not used. This run gives 147.22,
  69.75 and 31.88 mW, and every global-route comparison below is made
  against it.
* *Tile trials*: the tile's clock tree and global route stages run on the
  release placement, with the top of *release groute*.
* *Groute run*: ``make top-groute``, then ``make power-estimate
  POWER_STAGE=groute``, on 48d437b. Both levels are built again, the top
  from its floorplan against the new tile views.
* *Release routed*: the release 1.2 routed layouts. The estimate gives
  150.93, 71.84 and 32.99 mW, as recorded for the release.
* *Routed, new tile*: the tile of 48d437b, routed and filled by ``make
  top-groute``, inside the release 1.2 routed top. ``make top-final`` did
  not finish (see below), so this is the only routed figure with the
  change. It was taken with the same power and flat-timing targets, their
  top inputs pointed at a copy of the release top.

Where the gates are
-------------------

The tile's core is 1,457 by 465 um, the clock port sits at the middle of the
west edge, and the tree's first branch point lies near the centre of the
core. Each tile has 21 gates whose branches are closed at idle: six L0
gates, six lane gates, six lane constants gates and three configuration
gates (window, read address and read data). Global placement leaves every
gate beside its enable logic. The six constants gates, for example, lie
near the middle of the core, between x 740 and 900 um. The tree builder then
moves each gate it builds through to the middle of its loads: 158 of the
tile's 163
gates moved, by 281 um on average and 939 um at most. Lane 2's constants
gate went from (900, 200) to (120, 219), for example. The always-running
part of the tile's tree therefore reaches out to 21 gates and 35 ungated
flops spread over the whole core. It has 45 buffers and 1.42 pF of net
capacitance (global-route estimate), and the gates hang at depths of 3 to 8
buffers. The lane and constants gates see the clock at 0.56 to 0.65 ns. The
L0 gates see it at 1.01 to 1.26 ns and the configuration gates at 0.75 to
1.13 ns, because their branches are short and the builder delays them to
match. The flops see it at 1.63 to 1.77 ns (slow corner, placement
estimate).

At the top, the 48 tower finishing gates stand in the tower column east of
the tiles (x 2,440 to 2,700 um, y 170 to 1,820 um), 10 to 12 buffers deep.
The tree builder moved them 92 um on average. The column's tree also feeds
the six stream gates, the tag gates and ungated flops, all of which run at
idle.

Change
------

Before the tree is built, ``flow/common/root_gates.tcl`` moves the gates
named in ``cts(root_gates)`` to the centre of the box spanned by the
registers behind them, where the tree's first branch point lies. The gates are
then legalized and set ``FIRM``, because the tree builder moves any loose
gate back beside its loads. The tile's ``clock_tree.tcl`` applies this to
the 21 gates. The move happens after placement, so the rest of the placement
is the release one.

Results
-------

=====================================  ================  ================  ======================
figure                                 release 1.2       48d437b           run
=====================================  ================  ================  ======================
full load                              147.22            149.22            release groute /
                                                                           groute run
partial (25%)                          69.75 (47.4%)     69.97 (46.9%)     same
idle                                   31.88 (21.7%)     30.97 (20.8%)     same
tile clock tree up to the gates        2.00              1.18              same
tile gated leaves, full / partial      19.38 / 6.69      22.14 / 7.68      same
tile total, full / partial / idle      109.04 / 37.70 /  111.69 / 38.29 /  same
                                       7.44              6.83
top total, full / partial / idle       38.16 / 32.06 /   37.49 / 31.63 /   same
                                       24.43             24.14
full load                              150.93            153.49            release routed /
                                                                           routed, new tile
partial (25%)                          71.84 (47.6%)     72.30 (47.1%)     same
idle                                   32.99 (21.9%)     32.20 (21.0%)     same
tile clock tree up to the gates        2.11              1.19              same
tile gated leaves, full / partial      19.78 / 6.87      22.65 / 7.91      same
tile setup / hold at global route      +0.43 / +0.08     +0.51 / +0.09     release groute /
                                                                           groute run
top setup / hold at global route       +0.06 / +0.08     +0.18 / +0.03     same
tile setup / hold after fill           +0.41 / +0.09     +0.45 / +0.09     release routed /
                                                                           groute run
tile tree: latency at the tree step    1.619 to 1.727    1.623 to 1.740    clock tree logs
tile view, clock tree path min / max   1.621 / 1.816     1.586 / 1.829     slow timing views
flat timing, func slow setup           +0.081            -0.901            release routed /
                                                                           routed, new tile
flat timing, fast hold                 +0.093            +0.095            same
clock spread, slow / fast              0.186 / 0.146     0.201 / 0.172     same
=====================================  ================  ================  ======================

The tile's always-running tree falls from 45 buffers and 1.42 pF to 32
buffers and 0.78 pF. Its power falls by 0.82 mW at global route and by
0.92 mW routed, in every workload. By unit (routed, idle): lane gate 0.56
to 0.18, lane constants 0.42 to 0.27, configuration 0.33 to 0.23, tile tags
0.12 to 0.01, hit tags 0.10 to 0.01, and L0 only 0.56 to 0.49. The L0
gates' share hardly falls, because the tree still delays them to match the
deep branches. The branches behind the moved gates now
start at the centre. Routed, the tile's gated leaves grow by 2.88 mW at full
load and 1.04 mW at partial load: L0 by 0.78 mW, and the lane gates' branches
into L1 to L7 by about 2 mW. Repair buffers add 0.26 mW at idle, most of them
on the L0 gates' enables and the hit logic beside them. The net result is
0.79 mW less at idle and 2.56 mW more at full load. The idle ratio drops from
21.9% to 21.0%, and 0.36 points of that come from the higher full load.

The lane gates' branches are open under load, and the L0 gates' branches are
open on every hit, so most of what this change saves at idle is spent again,
more than twice over, at full load. Only the constants and configuration
gates, whose branches open on configuration accesses alone, gain without
cost: about 0.25 mW at idle routed (constants 0.15, configuration 0.10).

The top rebuilt from its floorplan against the new tile views and reached
global route with +0.18 ns setup and +0.03 ns hold. Routed, it read -0.56 ns
before the ECO, where the release read -0.16 ns. After the ECO's first round,
the reset net of link 8 ran through a chain of 37 buffers, about half of them
added by the ECO's ``repair_design``, and read -1.27 ns on recovery. The
reroute after the four SRAM-wire buffers then left 234 router violations and
one antenna. The ECO stops on those, so ``make top-final``, ``make
power-estimate POWER_STAGE=routed`` and ``make flat-timing clock-spread`` on
both new levels were not run further. The new tile inside the release top
fails flat setup by 0.901 ns on ``cfg_read`` into the read-address gate, now
at the centre of the tile, and by 0.202 ns on one L0 gate's enable. The
release top's drive of ``cfg_read`` is slow (a 2.7 ns slew), and the tile's
own constraints did not see it. Clock spread passes.

The idea holds for the tree itself, but the saving at idle is smaller than
the cost under load, and the top did not close with the new tile. The change
is therefore not proposed for the layouts as it stands. Moving the constants
and configuration gates alone would be worth another try once the tree's
insertion can be held for that case.

Trials
------

Tile trials at global route, per tile. The trials differ mainly in where the
gates go. The tree builder's result is sensitive to that choice: the core's
centre and the centre of the registers lie 10 um apart, and their insertion
differs by 0.1 ns.

==========================================  =========  =======  ============  =============  =======================
gates moved, to                             tree, pF   buffers  latency, ns   setup / hold   full / partial / idle
==========================================  =========  =======  ============  =============  =======================
none (release groute)                       1.42       45       1.62 to 1.73  +0.43 / +0.08  147.22 / 69.75 / 31.88
all 21, region at the core's centre         0.90       34       1.62 to 1.73  +0.31 / +0.07  not run (overflow)
all 21, core centre, after placement        0.76       26       1.72 to 1.84  +0.36 / +0.09  148.58 / 69.92 / 30.88
all 21, nearer of two points, middle row    0.83       34       1.67 to 1.80  +0.46 / +0.09  149.24 / 70.52 / 31.32
all 21, middle row below their registers    1.39       28       1.89 to 2.03  +0.43 / +0.07  not run
constants and configuration, registers      1.20       44       1.75 to 1.89  +0.44 / +0.07  not run
all 21, registers' centre (48d437b)         0.78       32       1.62 to 1.74  +0.51 / +0.09  149.79 / 70.34 / 31.22
==========================================  =========  =======  ============  =============  =======================

"Tree" and "buffers" count the part of the tree that always runs, "latency"
is the tree step's register latency, and "registers" means the centre of the
box that the moved gates' registers span. The region was held during global
placement, and the global route of that trial overflowed 2,367 tracks.

In the region trial the placer pulled each lane's constants and stage
registers towards the gates, and global route overflowed across half the
die. The same region with no gates in it routed (18 tracks over), so the
pull was the cause. The tower finishing gates were also moved to the centre
of their registers (x 2,643, y 975 um) at the top, on top of the last tile
trial. The tower finishing tree fell by 0.48 mW, but the rest of the top's
tree and its hold buffers grew. Idle rose by 0.36 mW, full load by 0.98 mW,
and the top's setup at global route went to -0.27 ns, so the top was left
unchanged.

Not checked
-----------

The top with the new tile was not routed to the end, as described above, so
the sign-off command, the routed power of both new levels and flat timing on
both new levels were not run. Power at the slow and fast corners was not
estimated. Scan, equivalence and the tile's directed hit cases were not run
again. The change moves cells only, so the netlist's function is unchanged,
but the layouts were not read back. The constants and configuration gates
alone were tried once, and their insertion was too high, so their
0.25 mW gain was not followed further.
