===========================
Glitch power of the lanes
===========================

Every power figure of the project so far comes from activity without cell
delays, so a net toggles at most once for each change of the registers that
drive it. The lanes' arithmetic stages (energy, charge and sums) settle
through adders and multiplexers of uneven depth, and with real delays their
nets toggle more often before they settle. We measured that extra activity
on release 1.2's layouts (built from dbf30cb) for one tile, ``u_tile_0``,
over the full-load and idle windows of the locked testbench, and turned it
into power with the same parasitics as the zero-delay figure.

How the figures are made
------------------------

``make power-glitch`` runs on the routed layouts in ``build/``
(``GLITCH_LAYOUT`` points it at another build folder). It is not part of CI.

1. The layout tool reads the tile's routed database, the typical Liberty
   (1.2 V, 25 C), the tile's hand-off SDC for the functional mode and the
   nominal SPEF, and writes an SDF. It holds 25,585 cells and 70,555 wires,
   the reset arcs and the arcs behind the scan enable's case analysis
   included.
2. ``scripts/glitch_power.py sdf`` removes the tile's clock network from
   the SDF: the 923 buffers and 163 clock gates that ``clk_tp`` reaches
   through buffers and clock gates, and the 5,555 wires they drive. It also
   leaves out the 331 wires that end on the tile's output pins (see below).
   Every other cell and wire keeps its delay, the clock gates' enables
   included.
3. The testbench runs on the flat netlists (top and four tiles) with the SDF
   annotated into ``tpg_tb.dut.u_tile_0``. The kit's models keep their
   specify blocks. Every path delay of the cell models is zero, so the top
   and the other three tiles stay at zero delay. The SRAM model's own read
   delay of 1 ns does act, and only moves when the top's registers see the
   read data. A trial with specify blocks and no SDF gave the same toggle
   count on every net as a run without them, with 203 nets of the top
   spending their time at 1 shifted by that nanosecond. Timing checks are off
   in these runs (``-notimingchecks``), so that no notifier can turn a
   register to X.
4. As in the zero-delay power flow, each window takes two runs, one counting
   activity from the window's start and one from its end, and
   ``scripts/net_activity.py`` takes their difference. The same four runs
   are made at zero delay, with the options of every other gate-level run.
   A fifth run finds the window's bounds first.
5. ``scripts/power_ratio.tcl`` turns both activities into the power of every
   cell with the typical Liberty and the nominal SPEF of top and tiles.
   ``scripts/glitch_power.py report`` groups the cells of ``u_tile_0`` by the
   units of ``scripts/power_breakdown.py``. The lanes are the units lane L0
   to lane L7.

Every run must end in ``BENCH PASS`` and give the same window bounds as the
first, and every delayed run must show all cells of the SDF found and every
delay applied. The report fails if a net of ``u_tile_0`` is unknown in a
window, if any register output of the tile toggles a different number of
times with delays than without, or if the check run (timing checks on,
notifiers at rest, every violation listed) finds a violation in the tile.

Why the tile's clock network is ideal
-------------------------------------

The top stays at zero delay, so it launches into the tile at the clock edge
itself. With the tile's own clock network annotated, the tile's registers
see that edge after the tree's insertion delay (about 0.7 ns at the fast
corner in the tile's final hold report), and data from the top arrives
before it. The tile's constraints assume the opposite, since they time its
inputs from the mean clock arrival. A first run with the whole SDF showed exactly this race:

* 24 setup violations at the configuration word gates, where the write
  enable launched at an edge reached the gate before the gate's own clock,
* 237 recovery violations at the release of ``rst_tp_n``,
* ``BENCH FAIL`` at 63.1 us, with wrong sums in the first checked frame.

With the clock network ideal, the tile's registers capture at the edge as
the top's do, and the check run finds no violation in the tile.

We also tried the opposite, delays for the top as well (its own SDF with the
``pclk`` network ideal and the ``PREADY`` and ``PSLVERR`` registers at zero
delay) and all four tiles. The testbench assumes a zero-delay top in two
places. It requires ``PREADY`` and ``PSLVERR`` to change exactly at a
``pclk`` edge, and it expects an exact number of APB wait states, which
depends on where the ``pclk`` to ``clk_tp`` crossing samples. That run
failed with "tile write after one idle cycle: 7 wait states, expected 5"
from about 36 us on. It also ran slowly (1,517 s for 41 us of simulated time),
but it used the simulator's port-wire option, which later proved to be what
made such runs slow, so that time says little about the top's delays.

Results
-------

Release 1.2's layouts, ``make power-glitch`` (flow of b54bb27) from an empty
``build/glitch``, typical corner, ``u_tile_0`` only.

===================  ==========  ==========  ==========  ========
full load            zero-delay  delays      glitch      share
===================  ==========  ==========  ==========  ========
lanes L0 to L7       26.216 mW   32.061 mW   5.845 mW    22.3%
whole tile           28.068 mW   33.948 mW   5.880 mW    20.9%
===================  ==========  ==========  ==========  ========

===================  ==========  ==========  ==========  ========
idle                 zero-delay  delays      glitch      share
===================  ==========  ==========  ==========  ========
lanes L0 to L7       1.011 mW    1.017 mW    0.006 mW    0.6%
whole tile           1.998 mW    2.010 mW    0.012 mW    0.6%
===================  ==========  ==========  ==========  ========

The glitches sit in the arithmetic stages. At full load, by lane stage:

=====  ==========  =========  ========
stage  zero-delay  delays     share
=====  ==========  =========  ========
L0     2.007 mW    2.040 mW   1.6%
L1     1.876 mW    1.933 mW   3.0%
L2     2.242 mW    2.606 mW   16.2%
L3     6.504 mW    9.871 mW   51.8%
L4     4.871 mW    5.605 mW   15.1%
L5     3.186 mW    3.650 mW   14.6%
L6     2.337 mW    2.618 mW   12.0%
L7     3.192 mW    3.738 mW   17.1%
=====  ==========  =========  ========

L3 alone gives 3.37 mW of the 5.85 mW. At idle the lanes hardly switch, so
there is little to glitch, and all of the lanes' 6 uW is in L0. No net of
the tile toggles less often with delays than without, in either window.

The tile's nets toggle 24,670,227 times in the full-load window at zero
delay and 35,864,235 times with delays (plus 45%). At idle the figures are
756,009 and 774,203. The other three tiles were not simulated with delays.
If they glitch as ``u_tile_0`` does, the four tiles add about 23 mW at full
load to the 263.34 mW of release 1.2, which already misses its 242 mW
target.

Checks of the delayed runs
--------------------------

============================================  ===============  =============
check                                         full load        idle
============================================  ===============  =============
window start, all five runs (ns)              63,694           4,773
window end, all five runs (ns)                90,358           20,771
testbench result, all five runs               BENCH PASS       BENCH PASS
nets of ``u_tile_0`` unknown in the window    0 of 25,733      0 of 25,733
register outputs toggling unlike zero delay   0 of 4,468       0 of 4,468
============================================  ===============  =============

In every delayed run the simulator found all 24,499 cells of the SDF and
applied all 103,110 cell delays and 64,669 wires.

The check run (full-load test, timing checks on, notifiers at rest) found
no violation in ``u_tile_0``. It listed 575,610 hold violations at the
top's SRAMs, whose models carry 1 ns default limits that no delay file
replaces there. The activity runs have the checks off, so those listings
change nothing.

Run times, on four threads with other jobs on the machine:

=====================================  ============  ==========
run                                    full load     idle
=====================================  ============  ==========
zero delay, from start and from end    23 s, 20 s    7 s, 6 s
with delays, from start and from end   157 s, 143 s  11 s, 9 s
=====================================  ============  ==========

The delayed runs use one core whatever the thread count. The check run took
79 s, the SDF under a second, and the whole ``make power-glitch`` 530 s.
An earlier run of the same flow gave the same figures to the last digit.
``make power-glitch-fault`` plants four faults, and each fails with its own
message: a tile netlist with one L0 sample register's input tied low (the
flow's window run ends in ``BENCH FAIL``), a log without the window's end
line, an annotation summary with one cell not found, and an activity file
with one unparsed line.

Not checked
-----------

* Only ``u_tile_0`` has delays. The top, the SRAMs and the other tiles are
  at zero delay, so the top's own glitches are not counted. Neither is the
  skew inside the tile's clock tree (the path of the tile's final hold
  report has 0.67 ns to one register and 0.81 ns to the other at the fast
  corner), since all the tile's registers launch at the edge. The tile's
  inputs change together at the edge instead of at the top's real arrival
  times.
* Typical corner only, one seed, one full-load and one idle window. The
  partial-load window was not run.
* The simulator rejects a pulse shorter than a cell's delay (inertial
  delay). A real partial swing still draws some energy, so the figure can be
  somewhat low for very narrow glitches.
* The wires to the tile's output pins are left out of the SDF. With the
  simulator's option that applies them as port delays, a delayed run had
  not finished after 12 minutes, against 150 s without. They only shift when
  the zero-delay top sees the outputs.
