Idle power: buffers on the data nets that toggle at idle
=========================================================

At idle every link still carries a word each cycle. It goes from the west
link ports into the input registers, through the write pins into the SRAM,
out to the read data registers and on to the tiles' sample pins, where each
lane compares the code with its thresholds and L0 stays closed. The cells on
these nets toggle with the pedestal noise whatever the occupancy, so the
breakdown shows their buffers as a visible share of idle power. This record
looks at what those buffers cost, why they are there, and one attempt to
put fewer or smaller cells on the nets.

All figures are at global route and the typical corner, on simulated
activity (``make top-groute``, then ``make power-breakdown power-estimate
POWER_STAGE=groute``). The run named *baseline* is the release 1.2 flow
rebuilt from 736b4a1. Its tile and top global-route logs equal those of the
release 1.2 layouts line for line, apart from run times and the netlist and
wire estimate that the stage now writes as well. A second rebuild after the
attempt was backed out (478bf0b) gave the same netlists and breakdown bit
for bit.

Where the power goes
--------------------

The nets were traced in the baseline netlists: forward from each port
through buffers and delay cells to the first other cell, and back from each
SRAM input pin the same way. "Cells" is the power that the buffers and delay
cells draw inside themselves, "wires" that of charging the nets they drive
(wire and input pins). Four tiles are summed.

=========================================  ======  ==========  ==========  ==========
nets                                       cells   idle cells  idle wires  full total
                                                   (mW)        (mW)        (mW)
=========================================  ======  ==========  ==========  ==========
tile sample pins to L0 and the compare        664  0.28        1.66        2.80
top link ports to the input registers         797  0.42        1.49        2.56
top SRAM write data pins                      495  0.41        0.30        0.95
top SRAM address pins                         280  0.10        0.45        0.55
other top hold cells (scan-in branches)     5,645  0.27        0.16        1.58
=========================================  ======  ==========  ==========  ==========

The cells themselves draw about 1.5 mW at idle. The rest is wire, and a
buffer neither adds nor removes the wire it drives. The tile's sample pins
sit on its west edge, while L0 and the threshold compare are placed 700 to
1,140 um into the tile. On 10 of the 15 bits we measured in the routed
release 1.2 tile, the port buffer drives 650 to 1,190 um of wire, about
0.15 pF. At the top the link pins are also on the west edge, and the input
registers stand 150 to 900 um from them, half of them more than 700 um.

Why the cells are there:

* Tile sample pins. The sign-off's electrical check wants a buffer or pad at
  every port that switches, so the place stage buffers every port. The low
  byte of each sample feeds the compare, whose path into the L0 clock gate
  is the tile's worst (0.35 ns of slack at the placement estimate, 0.23 pF
  on the port buffer). Timing repair therefore sizes 28 of the 96 port
  buffers of a tile up to buf_2 or buf_4, 20 of them on the low byte. About
  66 hold cells a tile stand behind them. The sample ports' early budget is
  0.0 ns against the mean clock arrival, and the L0 registers, behind their
  gate, are clocked 0.14 ns after the mean at the fast corner.
* Link ports. The top buffers and holds every input port net. Hold repair
  resizes 155 of the 408 link port buffers into delay cells and puts hold
  cells behind the others where needed, because of the port hold
  uncertainty.
* SRAM write data. The SRAM's own hold time is 0.37 ns at the fast corner,
  the SRAM hold uncertainty adds 0.15 ns, and the clock pins of port A
  arrive about when the input registers' gated clock does (0.06 ns before
  it on the path we looked at).

Delay cells save little per unit of delay on this kit. From the typical and
fast Liberty at 10 fF and a 50 ps input slew, the longest delay cell draws
about a fifth less energy per picosecond than buf_1, and the shorter ones
no less:

====================  ===============  ====================  ===========
cell                  delay fast (ns)  energy typical (fJ)   fJ per ps
====================  ===============  ====================  ===========
sg13g2_buf_1          0.062            5.7                   0.092
sg13g2_dlygate4sd1_1  0.112            12.4                  0.111
sg13g2_dlygate4sd2_1  0.152            14.6                  0.096
sg13g2_dlygate4sd3_1  0.277            20.9                  0.075
====================  ===============  ====================  ===========

Of the top's 5,060 hold chains, 3,996 are one cell long. Replacing every
longer chain by the single delay cell that covers its delay would save
about 0.003 mW at idle (estimate from these tables and the baseline's
per-cell power), so hold repair with fewer, larger cells was not run.
Leaving the sample pins unbuffered fails the sign-off's electrical check,
and could save at most the port buffers' own 0.17 mW.

The attempt: sample port buffers held small
--------------------------------------------

After ``buffer_ports`` the place stage set each sample port buffer to
sg13g2_buf_1 and marked it dont-touch, so that no later repair resized it
(438609c, backed out in 478bf0b).

===================================  ==============  ===================
figure                               baseline        held sample buffers
===================================  ==============  ===================
full load, cells and clock (mW)      147.22          156.43
partial load (mW, share of full)     69.75, 47.4%    75.74, 48.4%
idle (mW, share of full)             31.88, 21.7%    35.47, 22.7%
clock part of full and idle (mW)     33.47, 11.30    41.27, 14.02
cells on the sample nets, a tile     166             192
sample nets, full and idle (mW)      2.80, 1.94      2.70, 1.95
tile setup and hold (ns)             +0.43, +0.08    +0.39, +0.08
tile area at global route (um2)      482,844         493,343
top setup and hold (ns)              +0.06, +0.08    -0.01, +0.01
===================================  ==============  ===================

The held buffers could not drive the compare nets in time, so repair put
capacitance and rebuffer cells up to buf_8 behind them, and the sample
nets drew no less at idle. The repairs at the place stage also took another path
(2,461 cells sized up against 1,880), and from there the whole tile
changed. Its tree came out with 539 buf_8 clock buffers against 201 and a
latency of 1.83 to 1.92 ns against 1.62 to 1.73 ns, and the top, balanced
to the new timing views, put 160 more cells on the link port nets. Change
against the baseline, in mW:

=======================================  ======  =======  ======
kind                                     full    partial  idle
=======================================  ======  =======  ======
clock tree, gated and ungated leaves     +7.68   +4.86    +2.71
hold buffers                             +1.49   +1.48    +1.32
repair buffers                           -0.74   -0.71    -0.52
flops, clock gates and logic             +0.80   +0.38    +0.10
total                                    +9.22   +6.00    +3.60
=======================================  ======  =======  ======

By unit, most of the idle change sits in three places:

=======================================  ======  =======  ======
unit                                     full    partial  idle
=======================================  ======  =======  ======
top: link receive and SRAM write         +2.23   +2.11    +1.92
tile: lane constants and lane gate       +1.27   +1.19    +1.20
tile: lane L0                            +0.74   +0.56    +0.46
=======================================  ======  =======  ======

Idle rose and the idle ratio with it, and the top missed setup by 0.01 ns,
so the change was not routed and was backed out.

What this leaves
----------------

Buffers on these nets cannot bring idle down by much. Their own power is
about 1.5 mW at idle, and idle would have to fall by some 11 mW to meet 14%
at this full load. The wires are the cost. Placing L0 and the threshold
compare of each lane beside its sample pins would shorten the nets that
toggle at idle, while L0's outputs, which move only when L0 loads a hit,
would take the long run to L1. From the 1.66 mW of sample wires in the
table, that is worth roughly 1.4 mW at idle with full load about unchanged,
or an idle ratio near 20.7%. This is an estimate, and it was not run.

A small change early in the tile flow moved the totals here by several
milliwatts through the tree alone. A change worth less than that must be
judged on the cells it touches (the breakdown by unit and kind, and sums
over its nets), not on the totals.

Not checked: routing, flat timing and sign-off of the attempt, which was not
routed. Other placement seeds were not tried, so how far the tree moves from
seed to seed alone is not known. The per-net split into cells and wires
uses the power report's internal and switching columns; the split of an
SRAM pin's own input power was not examined.
