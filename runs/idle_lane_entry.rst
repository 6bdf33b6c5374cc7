Idle power: each lane's entry beside its sample pins
=====================================================

Every cycle, even at idle, each lane of a tile compares the code of its sample
with four thresholds, so the 16 sample bits of a lane toggle whatever the
occupancy. The sample pins sit on the tile's west edge. The record "Idle
power: buffers on the data nets that toggle at idle" found that the power on
these nets is mostly wire, because the placer had put L0 and the compare far
inside the tile for some lanes. This attempt holds each lane's entry beside its pins during global
placement, so that the long wires lie behind L0, which loads only on hits.

All figures are at the typical corner on simulated activity (``make
power-breakdown power-estimate POWER_STAGE=groute``, and ``POWER_STAGE=routed``
for the routed ones). The runs are:

* *baseline*, the layout flow of 24736c7, which is the release 1.2 flow of the
  earlier record. Its global-route build was in this build folder. For the
  routed figures it was built again from a copy of that commit in a scratch
  folder, which gave the same tile tree, the same top netlist at global route
  and the same layout gate figures as the earlier rebuild.
* *fence*, 3c290e7: a fence for each lane's entry.
* *fence with thresholds*, f5c9b9e: the same fences, with each lane's 32
  threshold registers inside as well.

Where the entries stood
-----------------------

The entry of a lane was taken as the fan-in of the L0 gate's enable and of the
first hit tag's input, back to registers and ports (the threshold compares,
depth select and hit decode, 74 to 76 cells), with the 16 L0 registers, the L0
gate and the hit tag. Six cells of the valid and depth decode serve every lane
and were left out. In the baseline the L0 registers of lanes 0, 4 and 5 stood
about 700 to 1,200 um from their pins. "Sample nets" below are the nets from a
lane's pins through the port buffer and any repair or hold cells to the first
other cells, measured as half-perimeter in the globally routed tile.

====  ==============  ================  ================  ================  ================
lane  pins, y (um)    L0, mean x (um)   L0 gate, x (um)   sample nets (mm)  sample nets (mm)
                      baseline          baseline          baseline          with thresholds
====  ==============  ================  ================  ================  ================
0     412 to 455      812               827               13.6              1.9
1     383 to 411      238               259               5.4               1.7
2     297 to 310      16                18                1.8               1.6
3     119 to 131      212               207               5.9               1.6
4     62 to 74        679               683               11.7              1.7
5     48 to 61        1,181             1,149             20.2              1.5
====  ==============  ================  ================  ================  ================

With thresholds, the L0 registers lie 43 to 70 um from the west edge on average
in every lane. In the routed tiles the sample nets' wire came to 64.5 mm in the
baseline and 14.0 mm with thresholds.

The change
----------

``flow/tile/lane_entry.tcl`` finds the cells of each lane's entry by these
queries and makes one exclusive region and group a lane: the rows of the
lane's pin slot (14 or 15), from the core's west edge, 140 sites wide, so the
fence is half full. The global placement stage sources it before the placer
and removes the fences once the placer is done, so that the port buffers, the
repair buffers and the hold cells of later stages may stand beside the
entries. The pins come from the floorplan stage and were compared before and
after: all 480 pin shapes are the same.

In the *fence* run the thresholds stayed free and sat between the compare at
the edge and the read-back mux inside the lane, so both sides of every
threshold bit crossed the lane. The second version puts them in the fence as
well, 280 sites wide, since then only the first read-back mux level crosses.

Results at global route
-----------------------

"Touched cells" are the sample nets' cells, the entries (without the threshold
registers, which do not toggle) and the cells behind L0 up to L1's registers
(L1's linearize logic and the buffers on L0's and the hit tag's outputs), four
tiles summed. Power counts cells and clock tree, as the ratios do. Slacks are
the flow's, at the slow corner for setup and the fast one for hold.

=============================================  ==============  ==============  ======================
figure                                         baseline        fence           fence with thresholds
=============================================  ==============  ==============  ======================
full load (mW)                                 147.22          152.96          149.46
partial load (mW, share of full)               69.75, 47.4%    69.39, 45.4%    69.29, 46.4%
idle (mW, share of full)                       31.88, 21.7%    29.78, 19.5%    30.86, 20.6%
clock part of full and idle (mW)               33.47, 11.30    35.01, 10.96    34.29, 11.17
touched cells, idle, partial, full (mW)        3.43, 5.40,     2.20, 4.93,     1.98, 4.38, 8.61
                                               7.98            9.51
sample nets' cells and wires, idle (mW)        1.92            0.80            0.76
cells on the sample nets, a tile               166             178             190
tile placement wire, half-perimeter (m)        1.12            1.26            1.21
tile global routes (m), edges over capacity    1.97, 73        2.26, 1,589     2.17, 1,191
tile setup and hold (ns)                       +0.43, +0.08    +0.36, +0.07    +0.38, +0.08
sample pins through the compare to L0 gate     +0.51           +0.44           +0.98
L0 to L1, setup and hold (ns)                  +4.07, +0.09    +1.90, +0.17    +2.14, +0.14
sample pins to L0, hold (ns)                   +0.10           +0.07           +0.09
tile tree insertion (ns)                       1.62 to 1.73    1.79 to 1.94    1.68 to 1.81
routed tile's slow view, clock path (ns)       2.33            2.97            2.47
tile area (um2)                                482,844         493,729         487,469
top setup and hold (ns)                        +0.06, +0.08    -2.78, -0.17    +0.21, +0.03
=============================================  ==============  ==============  ======================

With thresholds the touched cells save what the earlier record foresaw, about
1.4 mW at idle, and the rest of the chip gives 0.4 mW of it back, mostly in the
top's hold buffers. At full load the touched cells cost 0.6 mW more and the
rest 1.6 mW more, in the tile's lanes L1 to L4 and the top's link receive. The
lane bodies do not follow their entries. In the *fence* run L1 of lanes 0, 3, 4
and 5 stands 880 to 1,190 um from the west edge, and with thresholds L1 of
lanes 1, 2 and 3 stands 840 to 1,200 um in (median of its registers). The 16 L0
outputs and the hit tag, and without the threshold registers in the fence the
thresholds too, then cross the lane where 16 sample bits did before. Which
lanes run in pipeline order from the west edge is left to chance: lanes 1 to 3
in the baseline, lane 1 in the *fence* run and lane 5 with thresholds. Metal3
carries the horizontal wires alone, and the tile's global routes now exceed the
adjusted capacity on over a thousand edges, against 73. The tree came out
longer and with more skew (127 to 151 ps against 108 to 117), which raises the
gated leaves, and L0 now drives the long wires at full load.

In the *fence* run the routed tile's clock insertion grew by 0.64 ns in its
slow view. The top, whose tree is balanced to that view, clocked its read
controller 1.0 ns after the SRAM that it writes, and a write enable path
missed by 2.78 ns. With the thresholds in the fence the insertion grew by
0.14 ns, and the top met timing at global route.

Change of *fence with thresholds* against the baseline, in mW (the
breakdown's totals include the SRAMs, which moved by 0.01 mW):

=======================================  ======  =======  ======
kind                                     full    partial  idle
=======================================  ======  =======  ======
clock tree and leaves                    +0.74   -0.02    -0.12
flops and clock gates                    +1.99   +0.66    +0.05
hold buffers                             +1.62   +1.57    +1.37
repair buffers                           -2.39   -2.50    -2.11
logic                                    +0.27   -0.17    -0.20
total                                    +2.25   -0.46    -1.01
=======================================  ======  =======  ======

=======================================  ======  =======  ======
unit                                     full    partial  idle
=======================================  ======  =======  ======
tile: lane L0                            -0.40   -1.21    -1.34
tile: lane hit tags                      -0.70   -0.53    -0.51
tile: lane L1 to L4                      +2.97   +0.55    -0.03
top: link receive and SRAM write         +0.85   +0.79    +0.69
=======================================  ======  =======  ======

The repair buffers that went are mostly the sample nets' port and rebuffer
cells. The hold buffers that came are partly on the sample nets (the L0
registers' clock now arrives later than the short data paths) and partly the
top's, on its link inputs and SRAM writes, which the change does not touch.
The top was placed and repaired anew against the new tile views. How much it
moves between such runs by chance was not measured.

Seeds
-----

Three placement seeds of the tile alone, to global route, show how far the
tile moves by chance (``global_placement -random_seed``; seed 1 is the flow's).

=========================  ============  ================  =============  ===========  ===========
run, seed                  placement     tree insertion    tree skew,     routes (m),  setup (ns)
                           wire (m)      (ns)              wire (ps, m)   over edges
=========================  ============  ================  =============  ===========  ===========
baseline, 1                1.122         1.62 to 1.73      108, 121       1.97, 73     +0.43
baseline, 2                1.136         1.66 to 1.78      113, 130       2.00, 110    +0.42
baseline, 3                1.130         2.24 to 2.36      117, 148       2.01, 127    +0.44
fence, 1                   1.258         1.79 to 1.94      151, 148       2.26, 1,589  +0.36
fence, 2                   1.220         1.71 to 1.86      145, 139       2.30, 2,258  +0.26
fence, 3                   1.230         1.70 to 1.84      143, 135       2.36, 2,912  +0.32
with thresholds, 1         1.213         1.68 to 1.81      127, 145       2.17, 1,191  +0.38
=========================  ============  ================  =============  ===========  ===========

The tree's insertion moves by 0.6 ns between baseline seeds, so the tile's
latency alone says little. The wire, the congestion and the skew move with the
fences on every seed.

Routed
------

Since idle fell and timing held at global route, *fence with thresholds* was
routed (``make top-final``). The tile routed without router violations and
met +0.44 ns setup and +0.10 ns hold before fill (baseline +0.49 and +0.10).
The top routed too, but failed its layout gate after fill::

    Layout gate: scene slow setup -2.341 ns hold 0.400 ns
    Layout gate FAIL: negative setup slack -2.341 ns in scene slow

The top read -0.30 ns on its extracted routes (baseline -0.16). The ECO's
electrical repair then strung 28 slew buffers along one branch of the reset
tree from ``u_reset_sync_tp.release_n[4]``, and the recovery checks of links 4
and 5 behind it missed by up to 3.6 ns, which timing repair set aside. The path
does not pass through a tile. The figures below for the change are from this
failed layout, for comparison only.

============================================  ================  ======================
figure                                        baseline          fence with thresholds
============================================  ================  ======================
full load (mW)                                150.93            153.98
partial load (mW, share of full)              71.84, 47.6%      71.95, 46.7%
idle (mW, share of full)                      32.99, 21.9%      32.41, 21.1%
routed tile, top at global route: idle (mW)   32.44, 21.6%      31.48, 20.6%
touched cells, routed tile, idle and full     3.78, 8.63        2.38, 9.53
flat timing, functional, slow: setup, hold    +0.081, +0.294    -2.341, +0.292
flat, slow: setup into the SRAMs              +0.187            -0.383
flat, slow: top read data to tile, setup      +0.631            +0.981
flat timing, functional, fast: hold           +0.093            +0.070
flat timing, shift, fast: hold                +0.093            +0.023
clock spread, largest pair skew (ns)          0.186             0.181
============================================  ================  ======================

The line "routed tile, top at global route" takes each level's routed or
globally routed netlist as it stands (``POWER_TILE_NETLIST`` and
``POWER_SPEF`` given to the global-route estimate), so that the routed tile is
judged without the failed top. The tile keeps its saving of 1.4 mW at idle on
the touched cells once routed. Flat timing fails at the slow corner on the
reset branch above, in shift mode on the same branch from ``rst_tp_n``
(-3.10 ns), and on a data input of link 4's SRAM. The top's read data reach
the tiles' L0 gates with more to spare than before. The clock spread check
passes in every session.

The change was backed out (07bc20a): it gains 1.0 mW at idle and costs 2.2 mW
at full load at global route, and the layout with it does not pass.

What this leaves
----------------

The saving on the sample nets is real, about 1.4 mW at idle a chip, but
fences on the entries alone do not make each lane run from west to east, and
the wires that now cross the lanes cost most of it back. A lane laid out in
pipeline order, as lanes 1 to 3 were by chance in the baseline, would keep the
sample nets short without the crossing. Fencing more of each lane (L1 and its constants, say)
would move the crossing rather than remove it, since L1 has more outputs than
L0.

Not checked: sign-off, DRC and LVS of either layout. Seeds 2 and 3 of
*fence with thresholds* were not run, and the top was not tried with other
seeds, so how much of the top's change comes from the tile is open. Why the
top's ECO built the slew-buffer chain on this layout and not on the baseline
was not traced further. The routed figures of the change come from a layout
that failed its gate.
