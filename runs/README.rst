====
Runs
====

One row per run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold, in ns. "Flow" figures come from the
layout tool's own extraction, "sign-off" figures from the sign-off command.
The record named in the last column holds the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router DRC
     - area
     - record
   * - both
     - trial synthesis, six lanes
     - synthesis
     - tile -0.735, top -0.536 (path report, ideal clocks)
     - tile -203.2, top -18.0
     - \-
     - \-
     - \-
     - tile 374,053 um2, top 1,609,046 um2 with SRAMs
     - Trial synthesis
   * - tile
     - first placement, density 0.70
     - global route
     - +0.63 (flow)
     - 0
     - \-
     - 0
     - \-
     - 1,546.1 x 491.4 um, 61.9%
     - Tile placement
   * - tile
     - narrowed core, tree, route
     - GDS
     - +0.51 (flow), +0.403 (sign-off)
     - 0
     - +0.04 (flow), +0.051 (sign-off)
     - 0
     - 0
     - 1,408.8 x 491.4 um, 70.9%
     - Tile routing
   * - tile
     - first whole sign-off
     - sign-off
     - +0.403
     - 0
     - +0.051
     - \-
     - 0 (DRC and LVS clean)
     - 70.9%
     - ``runs/signoff/tpg_tile_first_run.txt``
   * - top
     - first placement, 70 um pair channels
     - global route
     - -0.49 (flow, placed)
     - -2.77
     - \-
     - 398 edges over adjusted capacity, 0 over raw
     - \-
     - 2,824.3 x 2,124.4 um, 63.4%
     - Top placement; SRAM pair global route
   * - top
     - 55 um pair channels, resync copied per side
     - global route
     - +0.46 (flow, placed)
     - 0
     - \-
     - 69 edges over adjusted, 0 over raw
     - \-
     - 2,831.0 x 2,022.3 um, 62.0% (estimate)
     - Top outline
   * - top
     - tree, repair, route, GDS merge (round 5)
     - GDS
     - +0.55 (flow), +0.22 (sign-off subset)
     - 0
     - +0.12 (flow), +0.06 (sign-off subset)
     - 0 over raw capacity
     - 0
     - 2,808.48 x 2,022.30 um, 63.5%
     - Top clock tree and routing
   * - tile
     - whole sign-off with ``--record``, time-stamp-free GDS
     - sign-off: SIGNOFF PASS
     - +0.403
     - 0
     - +0.051
     - \-
     - 0 (DRC and LVS clean)
     - 70.9%
     - ``runs/signoff/tpg_tile.txt``
   * - top
     - whole sign-off of the round-5 layout, rebuilt from the RTL with the
       held read data unreset
     - sign-off: FAIL
     - -0.454 (hold-register gate enable), recovery -0.313
     - \-
     - \-
     - \-
     - DRC passed; LVS error (tile GDS not the signed-off one)
     - 63.5%
     - Top closure (cause section)
   * - top
     - reset copies per region, reset trees, SRAM clock buffers
     - GDS, sign-off subset
     - +0.727 (flow), +1.003 (sign-off)
     - 0
     - +0.100 (flow), +0.095 (sign-off)
     - 0 over raw capacity
     - 0
     - 63.5%
     - Top closure
   * - top
     - reset copies after the synchronizer (frozen RTL), whole sign-off
       with ``--record``
     - sign-off: SIGNOFF PASS
     - +0.226
     - 0
     - +0.110
     - 0 over raw capacity
     - 0 (DRC and LVS clean, extra decks left out)
     - 2,820.96 x 2,022.30 um, 63.5%
     - ``runs/signoff/tpg_top.txt``
   * - tile
     - whole sign-off on the frozen RTL with ``--record``
     - sign-off: SIGNOFF PASS
     - +0.403
     - 0
     - +0.051
     - \-
     - 0 (DRC and LVS clean)
     - 1,408.8 x 491.4 um, 70.9%
     - ``runs/signoff/tpg_tile.txt``
   * - both
     - ``make signoff`` from a clean checkout of 8a5eb9c
     - sign-off: SIGNOFF PASS at both levels, own checks pass (aspect
       listed)
     - tile +0.403, top +0.226
     - 0
     - tile +0.051, top +0.110
     - 0 over raw capacity
     - 0 (DRC and LVS clean)
     - tile 70.9%, top 63.5%
     - ``runs/signoff/``
   * - both
     - hand-off views and their read-back on the layouts of the 1.39
       outline, views on their corner's parasitics
     - hand-off
     - tile +0.318, top +0.180 (read-back, kit Liberty)
     - 0
     - tile +0.036, top +0.109 (read-back)
     - \-
     - \-
     - \-
     - (superseded by the read-back below)
   * - top
     - ten outlines at 1.5:1 on the frozen netlist (link strip, held clock
       gates, tie sharing, 43.5 um channels)
     - global route, two taken to GDS
     - best +0.20 (global route), +0.404 (flow, routed)
     - 0
     - +0.034 (flow)
     - 2,089 edges over adjusted, 0 over raw
     - 0
     - 2,919.84 x 1,946.70 um, 63.5% (estimate)
     - Top: outline at 1.5:1 (runs 1 to 10)
   * - top
     - changed RTL (port-B drain, then wait and drop), channels 43.5 to
       47.3 um, repair on the global routes
     - GDS
     - -1.53 (drain) to +0.497 (kept: 45.4 um channels)
     - \-
     - +0.089 (flow, kept)
     - 0 over raw capacity
     - 0 (kept)
     - 2,919.84 x 1,950.48 um
     - Top: outline at 1.5:1 (runs 11 to 19)
   * - both
     - sign-off by class on the 1.5:1 outline: shift-mode reset bound, via
       resistance, ECO round, tile clock buffers, port nets
     - sign-off subsets, then whole runs with ``--record``
     - tile +0.186, top +0.448
     - 0
     - tile +0.048, top +0.120
     - 0 over raw capacity
     - 0 (DRC and LVS clean)
     - tile 70.8%, top 64.9%
     - Both levels: closure on the 1.5:1 outline
   * - both
     - hand-off views and their read-back on the 1.5:1 layouts
     - hand-off
     - tile +0.121, top +0.237 (read-back, kit Liberty)
     - 0
     - tile +0.019, top +0.086 (read-back)
     - \-
     - \-
     - \-
     - Hand-off views of the closed layouts
   * - both
     - release 1.0: ``make signoff`` from a clean checkout of 13efe98, then
       ``signoff run --release`` at both levels
     - sign-off: SIGNOFF PASS at both levels (also as a release), own
       checks pass
     - tile +0.186, top +0.448
     - 0
     - tile +0.048, top +0.120
     - 0 over raw capacity
     - 0 (DRC and LVS clean; extra rules pass at both levels)
     - tile 70.8%, top 64.9%
     - Release 1.0
   * - both
     - release 1.0 layouts under the kit's density deck, no fill
     - density deck
     - \-
     - \-
     - \-
     - \-
     - every global metal minimum missed at both levels (tile Metal2 11.0%,
       Metal3 24.0%, no top metal)
     - \-
     - Metal fill and density
   * - tile
     - fill in the flow (cut fill on Metal2 and Metal3, Metal3 bands,
       Metal5 bands, top-metal lanes), first sign-off with density
     - sign-off
     - +0.250
     - 0
     - +0.066
     - \-
     - extra fill rules: 955 markers on cut fill (M2Fil.a1, M2Fil.b,
       M3Fil.a1, M3Fil.b, M4Fil.b); density passed
     - 70.8%
     - Metal fill and density
   * - top
     - fill outside tiles and SRAMs at 0.42 um and at 1 um from wires
     - fill stage
     - -0.15 and -0.12 against -0.06 unfilled (flow)
     - \-
     - +0.10 (flow)
     - \-
     - \-
     - \-
     - Metal fill and density
   * - top
     - sign-off with the filled tile and top
     - sign-off
     - +0.407; tile minimum period missed by 0.032 at every tile
     - \-
     - +0.124
     - \-
     - drc passed, density included
     - \-
     - Metal fill and density
   * - tile
     - repair on the global routes and an ECO stage, 0.35 ns in hand
     - timing views
     - view +0.226 (slow, extraction times 1.12, fill)
     - 0
     - \-
     - \-
     - \-
     - \-
     - Metal fill and density
   * - both
     - flat timing on the filled layouts; port hold uncertainty 0.1, 0.15,
       then 0.2 ns in the top's ECO only
     - flat timing
     - +0.149 (func)
     - 0
     - -0.052, -0.000, then +0.057 (func), +0.001 (shift)
     - \-
     - \-
     - \-
     - Metal fill and density
   * - top
     - port diodes added after the ECO's repair (two tries), dropped
     - ECO
     - -6.53 and -1.15 (flow)
     - \-
     - +0.01 (flow)
     - \-
     - \-
     - \-
     - Metal fill and density
   * - both
     - release 1.1: ``make signoff`` from a clean checkout of f405edc, then
       ``signoff run --release`` at both levels
     - sign-off: SIGNOFF PASS at both levels, density included; own checks
       pass but the clock spread (0.461 ns against 0.3 ns)
     - tile +0.489, top +0.237; flat +0.144 with fill
     - 0
     - tile +0.130, top +0.110; flat +0.039 with fill
     - \-
     - 0 (DRC with density, extra rules and LVS clean)
     - tile 72.2%, top 66.1% outside the tiles
     - Release 1.1
   * - top
     - the layout tool's own repair of a routed clock tree (judged by
       worst slack) on the routed first cut of release 1.1, as a probe for
       the clock spread; the tool undid its round on ``clk_tp`` (hold
       -0.003 ns), so nothing changed; dropped
     - route (probe, not kept)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - Release 1.1
   * - top
     - tile clock pins buffered in the ECO on extracted wires, aim midway
       between all top registers that exchange data with the tiles; input
       ports' gates held during repairs after global route
     - GDS, fill
     - +0.17 (flow), +0.076 (flat)
     - 0
     - +0.06 (flow), +0.060 (flat)
     - \-
     - 0
     - \-
     - Release 1.1
   * - top
     - as above, aim per tile midway between its latest launching and
       earliest capturing top register, plus 0.05 ns for the fill; clock
       spread 0.243 ns (slow), 0.227 ns (fast); stricter antenna passes
     - sign-off
     - +0.282 (sign-off), +0.079 (flat)
     - 0
     - +0.078 (sign-off), +0.067 (flat)
     - \-
     - 0
     - top 65.6% outside the tiles (958 fewer hold cells)
     - Release 1.1
   * - both
     - release 1.1, second cut: ``make signoff`` in a clean clone (4ea8adf),
       then ``signoff run --release`` at both levels; the kit's extra DRC
       rules and the stricter antenna check on the top's filled GDS
     - sign-off: SIGNOFF PASS at both levels, density included; every own
       check passes (clock spread 0.243 ns); release bars pass
     - tile +0.489, top +0.282; flat +0.079 with fill
     - 0
     - tile +0.130, top +0.078; flat +0.067 with fill
     - \-
     - 0 (DRC with density, extra rules and LVS clean)
     - tile 72.2%, top 65.6% outside the tiles
     - Release 1.1
   * - both
     - hand-off read-back at the typical corner too (twelve sessions), on
       the release 1.1 views in the clean clone
     - read-back
     - typical: tile +1.315, top +1.903 (func)
     - 0
     - typical: tile +0.189, top +0.204 (func)
     - \-
     - \-
     - \-
     - Release 1.1
   * - both
     - release 1.1 layouts: power breakdown by unit and kind, and the slow
       and fast corners (``make power-routed``, ``make power-corners``)
     - power estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - full 265.5 mW, idle 15.8% (typical); fast 322.3 mW, 15.6%
     - Power recovery
   * - both
     - lane clock gating (L0 on hits, lane gate over the hit tags and stage
       gates), tile tree at 500 um; then reset trees held in the ECO, reset
       release registers earlier, tiles on clock branches of their own
     - routed; top not closed
     - tile +0.43 (flow); top -0.33 to -1.40 (flow)
     - \-
     - tile +0.10, top +0.04 to +0.12 (flow)
     - top 12,350 tracks with the branches
     - \-
     - idle 33.85 mW, 12.7% of full (266.4 mW)
     - Power recovery
   * - tile
     - gain registered in L2 (with and without a three-part multiply);
       clock leaf buffers resized; sizing recovery
     - tree stage (gain), routed (leaves)
     - +0.35 (gain, tree stage); +0.45 (leaves, flow)
     - \-
     - \-
     - \-
     - \-
     - 47.9 against 56.2 mW a tile at full load (gain); -0.17 mW a tile
       (leaves)
     - Power recovery
   * - both
     - release 1.2: lane clock gating with the tile's tree at 800 um;
       ``make signoff`` in a clean clone of dbf30cb, ``signoff run
       --release`` at both levels, the kit's extra DRC rules and the stricter
       antenna check on the top's filled GDS
     - sign-off: SIGNOFF PASS at both levels; every own check of make
       signoff passes; stricter antenna misses one port-net gate (167.3)
     - tile +0.486, top +0.272; flat +0.081 with fill
     - 0
     - tile +0.113, top +0.147; flat +0.093 with fill
     - \-
     - 0
     - tile 71.8%, top 66.1% outside the tiles; idle 12.7%, full 263.3 mW
     - Release 1.2
   * - both
     - tile's sample port buffers held at buf_1 through every repair
       (backed out)
     - global route
     - tile +0.39, top -0.01 (flow)
     - top -0.01
     - tile +0.08, top +0.01 (flow)
     - \-
     - \-
     - idle 35.47 mW, 22.7% of full (156.43 mW), against 31.88 mW, 21.7%
       (147.22 mW) rebuilt from 736b4a1
     - Idle power: buffers on the data nets that toggle at idle
   * - both
     - each lane's entry (compare, depth select, hit decode, L0, L0 gate,
       first hit tag) fenced beside its sample pins in global placement,
       then with the threshold registers inside as well (backed out)
     - global route; routed top fails its layout gate
     - tile +0.38, top +0.21 (flow, global route); routed top -2.341
       (layout gate, a reset branch)
     - routed top -89.3
     - tile +0.08, top +0.03 (flow, global route)
     - tile 1,191 edges over adjusted capacity, against 73
     - tile 0
     - idle 30.86 mW, 20.6% of full (149.46 mW) at global route, against
       31.88 mW, 21.7% (147.22 mW); 21.1% against 21.9% on the failed routed layout
     - Idle power: each lane's entry beside its sample pins
   * - tile
     - the 21 clock gates closed at idle (L0, lane, lane constants,
       configuration) held at the centre of their registers while the tree
       is built (not kept)
     - tile routed; top's ECO stopped (234 router violations)
     - tile +0.51 (flow, global route); flat -0.901 with the new tile in
       the release 1.2 top
     - \-
     - tile +0.09 (flow, global route); flat +0.095
     - \-
     - top 234 in the ECO
     - idle 30.97 mW, 20.8% of full (149.22 mW) at global route, against
       31.88 mW, 21.7%; routed tile in the release top 21.0% against 21.9%
     - Idle power: clock gates at the root
   * - top
     - each port gate padded by a diode's width from placement on, its
       diode put into those sites at global route, gates and diodes locked
       through the repairs
     - filled GDS
     - top +0.14 (flow, after fill), flat +0.124, sign-off +0.275
     - \-
     - top +0.09 (flow), flat +0.090, sign-off +0.117
     - 1,808 edges at the first global route, against 2,072
     - 0
     - strict antenna: worst port net 59.4 (``link_data[245]``), against
       167.3; worst on the die 199.9
     - Top: port diodes beside their gates
   * - both
     - glitch power of one tile's lanes, flat testbench run with the
       tile's typical SDF (clock network ideal) against zero delay, on the
       release 1.2 layouts
     - simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - lanes of ``u_tile_0``: full load 26.22 mW zero-delay, 32.06 mW with
       delays (+22.3%); idle +0.6%
     - Glitch power of the lanes
   * - both
     - release 1.3: clean make signoff of 2e6e306 (power on simulated
       activity, port diodes beside their gates)
     - sign-off
     - tile +0.486, top +0.275 (sign-off); flat +0.124 with fill
     - 0
     - tile +0.113, top +0.117 (sign-off); flat +0.090
     - \-
     - 0
     - simulated: full 151.29 mW, partial 47.7%, idle 21.9% (typical);
       propagated 263.73 mW, 36.2%, 12.7%; strict antenna worst port net
       59.4
     - Release 1.3
   * - top
     - release 1.4: arrival compare, first layouts (copies placed freely,
       then held in the link strip with their compares and port buffers)
     - global route
     - -2.18 (flow; shared decode gate), -0.44 (port path)
     - \-
     - \-
     - first routes 169,936 to 67,773 tracks on 62,901 to 27,281 edges;
       routes failed in five trials
     - \-
     - \-
     - Release 1.4
   * - top
     - release 1.4: zeroing behind the input register, address copy,
       followers within 50 um, repeaters over 1 mm sized to buf_4, two ECO
       rounds
     - GDS
     - +0.16 (flow, global route and ECO), +0.11 with fill; flat +0.110
     - 0
     - +0.04 (ECO), +0.10 with fill; flat +0.082
     - 3,086 tracks on 1,982 edges after repair at global route
     - 0
     - simulated: full 154.87 mW, partial 43.4%, idle 14.9% (typical);
       groute 150.13 mW, 43.0%, 14.5%
     - Release 1.4
   * - top
     - capture mode (``scan_mode`` 1, ``scan_en`` 0) on the release 1.4
       layouts: timing and crossings checks, flat timing, hand-off
       read-back, scan chain description
     - sign-off (timing and crossings)
     - capture +0.337 (sign-off), flat +0.110, read-back +0.110
     - 0
     - capture +0.138 (sign-off), flat +0.082, read-back +0.116
     - \-
     - \-
     - \-
     - Capture mode
   * - top
     - release 1.5: memory BIST (controller in the spine's east half,
       collars, selects and enable ORs), spine 190 um, SRAM enable
       drivers beside their pins, port hold margins 0.05 and 0.1 ns, long
       wires over the slew limit buffered in the ECO
     - GDS
     - -0.18 (global route), +0.09 (ECO), +0.028 with fill; flat +0.028
       (func and capture)
     - 0
     - +0.05 (ECO), +0.065 with fill; flat +0.036
     - 8,300 tracks on 4,268 edges after repair at global route
     - 0
     - simulated: full 155.96 mW, partial 43.4%, idle 14.9% (typical;
       memory test 0.39 mW at idle)
     - Release 1.5
   * - tile
     - release 1.6: 32 spare groups as fixed four-row blocks after global
       placement (stacked on their anchors they spread up to 222 um)
     - GDS
     - +0.52 (global route), +0.46 with fill; sign-off +0.551
     - 0
     - +0.08 (global route), +0.10 with fill; sign-off +0.115
     - 234 tracks on 228 edges after repair, all with free tracks
     - 0
     - 501,379 um2 of cells, 74.0% (72.8% without spares)
     - Release 1.6
   * - top
     - release 1.6 trials 2 to 8: 90 spare groups with the tile's new
       views (no channel groups, link strip groups off its edge, release
       1.5's tile views, no top spares, threshold gates moved)
     - route stopped (5,256, 2,940 and 6,182 violations) or global route
     - -0.98 to +0.11 (global route)
     - \-
     - \-
     - pair 2 channel 1,480 to 2,322 tracks
     - 2,940 to 6,182 where routed
     - \-
     - Release 1.6
   * - top
     - release 1.6: partial blockages at the pair channel mouths, small
       clock tree buffers over 0.25 ns made sg13g2_buf_8, a buffer on the
       long leaf to a spare flop
     - GDS
     - -1.40 (global route), +0.067 with fill; flat +0.053 (func and
       capture); sign-off +0.216
     - 0
     - +0.077 with fill; flat +0.077; sign-off +0.109
     - pair 2 channel 1,459 tracks at global route
     - 0
     - simulated: full 158.99 mW, partial 44.1%, idle 15.9% (typical;
       +2.06 mW at idle against release 1.5)
     - Release 1.6
   * - both
     - release 1.6 ECO trials (inverter pair and a spare flop's D at each
       level; the tile's also through the top)
     - GDS of each trial
     - tile +0.46, top +0.07 (flow); flat +0.052 (top trial), +0.041
       (tile trial at the top)
     - 0
     - +0.08 to +0.10; flat +0.077
     - \-
     - 0 (scratch route)
     - 6 patch nets a level, 0 cells added or moved
     - Release 1.6
   * - tile
     - release 1.7: shift constraints with ``scan_en`` free, views with
       its arcs
     - GDS
     - sign-off +0.461; shift +15.68 (``scan_en``)
     - 0
     - sign-off +0.093
     - \-
     - 0
     - 502,803 um2 of cells, 74.2% (73.05% without spares)
     - Release 1.7
   * - top
     - release 1.7 trials 1 to 3 and 6 to 8: release 1.6's flow, the mouth
       over the strip's width, strip sections at half density, the spare
       reset fix, bounded ``scan_en`` crossings
     - route stopped or left 20 to 1,417 violations, or global route
     - -1.09 to -0.09 (global route)
     - \-
     - \-
     - pair 2 channel 1,707 to 2,046 tracks
     - 20 to 22,910 where routed
     - \-
     - Release 1.7
   * - top
     - release 1.7 trial 5: strip sections, mouth 30 x 5 um at a quarter
       density
     - GDS
     - -0.15 (global route); sign-off +0.293
     - 0
     - sign-off +0.103
     - pair 2 channel 1,767 tracks
     - 0
     - simulated idle 25.84 mW, 16.2% (over the specification's 16%)
     - Release 1.7
   * - top
     - release 1.7: strip sections, mouth 60 x 10 um at half density,
       shift repair without ``scan_en``'s crossing arrivals
     - GDS
     - -0.59 (global route), +0.21 after the ECO stage; flat +0.140 with
       fill (shift +0.343, ``scan_en``); sign-off +0.418
     - 0
     - flat +0.004 with fill; sign-off +0.096
     - pair 2 channel 1,756 tracks at global route
     - 0
     - simulated: full 159.28 mW, partial 44.1%, idle 15.8% (typical)
     - Release 1.7
