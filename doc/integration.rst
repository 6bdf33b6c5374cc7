=================
Integration notes
=================

Kermanshah-TPG is delivered as one hard macro, ``tpg_top``. Its GDS already
holds the twelve SRAMs and the four hardened tiles, so the chip places one
cell, joins its two supplies on TopMetal2 and connects the ports of the
interface description. The tile's own views come with it for flat timing
and for reference, but the chip never places a tile.

The figures below come from the layouts of release 1.2, which both pass
sign-off, and from the hand-off run on them (record "Release 1.2"), unless
a line names another run or record.

Views
=====

``make handoff`` builds every view from a clean checkout, laying out both
levels first where that has not been done, and collects the views under
``build/handoff/``, one folder a level with a checksum list
(``SHA256SUMS``). The files are not committed.

========  ================================  ================================
view      ``build/handoff/tpg_top/``        ``build/handoff/tpg_tile/``
========  ================================  ================================
GDS       ``tpg_top.gds``, tiles and SRAMs  ``tpg_tile.gds``
          merged in
LEF       ``tpg_top.lef``                   ``tpg_tile.lef``
Liberty   ``tpg_top_slow.lib``,             ``tpg_tile_slow.lib``,
          ``tpg_top_typ.lib``,              ``tpg_tile_typ.lib``,
          ``tpg_top_fast.lib``              ``tpg_tile_fast.lib``
netlist   ``tpg_top.v``                     ``tpg_tile.v``
SPEF      ``tpg_top_min.spef``,             ``tpg_tile_min.spef``,
          ``tpg_top_nom.spef``,             ``tpg_tile_nom.spef``,
          ``tpg_top_max.spef``              ``tpg_tile_max.spef``
SDC       ``tpg_top_func.sdc``,             ``tpg_tile_func.sdc``,
          ``tpg_top_shift.sdc``,            ``tpg_tile_shift.sdc``
          ``tpg_top_capture.sdc``
scan      ``tpg_top_scan_chains.txt``       ``tpg_tile_scan_chains.txt``
spares    ``tpg_top_spares.txt``            ``tpg_tile_spares.txt``
========  ================================  ================================

The netlists hold every placed cell, fill included, without supply
connections. In ``tpg_top.v`` the tiles and SRAMs are instances of
``tpg_tile`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``. The tile's LEF, GDS
and Liberty are in its hand-off folder, and the SRAM's come with the kit.
``make handoff-check`` reads the collected files back as a chip team would
(below).

Outline and pins
================

The macro is 2,919.84 x 1,950.48 um (5.695 mm2, aspect 1.497). It is meant
to sit as drawn (R0), with its west edge towards the deserializers and its
east edge towards the serializers. No pin is on the north edge. Every
signal pin is a shape 0.20 um wide and 0.72 um deep at the die edge. The
spans below are read from the pin shapes of ``tpg_top.lef``.

=====  =========================================  =======  ==========================
edge   ports                                      layer    span along the edge, um
=====  =========================================  =======  ==========================
west   ``link_data``, ``link_valid``,             Metal3   y = 156.1 to 1,794.3, by
       ``link_frame`` (408 pins)                           link in the table below
east   ``stream_data``, ``stream_valid``,         Metal3   y = 178.4 to 1,775.9, one
       ``stream_frame`` (204 pins)                         group of at most 40 um a
                                                           stream, beside the tiles
                                                           that feed it
south  ``clk_tp``, ``rst_tp_n``                   Metal2   x = 884.64 and 892.80
south  ``scan_en``, ``scan_mode``, ``scan_in``,   Metal2   x = 1,656.0 to 2,378.4
       ``scan_out``
south  APB4 (88 pins), ``pclk``, ``presetn``      Metal2   x = 2,409.1 to 2,485.0
south  ``apb_penable``, ``apb_pprot``             Metal2   x = 2,888.2 to 2,889.6,
                                                           unread
=====  =========================================  =======  ==========================

The SRAMs stand in six facing pairs 110 um in from the west edge, each pair
around a channel of 45.4 um. Link 2p may use the 100 um of edge above the
middle of pair p's channel and link 2p+1 the 100 um below it. Within its
window a link's 34 pins take between 14 and 100 um:

====  ===============  ==================  ==================
pair  channel middle,  link 2p, y in um    link 2p+1, y in um
      y in um
====  ===============  ==================  ==================
0     1,779.47         1,780.3 to 1,794.3  1,679.5 to 1,778.8
1     1,458.17         1,459.0 to 1,473.9  1,358.2 to 1,457.5
2     1,136.87         1,137.7 to 1,192.1  1,036.9 to 1,115.2
3     815.57           820.2 to 911.1      726.1 to 813.2
4     494.27           495.1 to 578.0      472.4 to 493.6
5     172.97           173.8 to 272.7      156.1 to 172.3
====  ===============  ==================  ==================

Signals and the SRAM and tile grids use Metal1 to Metal5 all over the
macro, so the LEF blocks those layers over the whole die. TopMetal1 and
TopMetal2 hold the macro's straps and its fill between them, which the LEF
gives shape by shape as obstructions, so no chip wire can cross the macro.

Metal fill
==========

The GDS carries metal fill on every metal from Metal1 to TopMetal2, made
by each level's flow from the kit's fill figures (physical plan, Metal fill
and density), and the kit's density rules pass on the GDS of both levels.
The fill is in the DEF and in the extraction behind every view. It covers
the whole macro, the SRAMs aside, up to 2 um from the die edge on Metal1 to
Metal5 and 3 um on the top metals, so the chip's fill must not go over the
macro's outline, and outside it must keep the kit's spaces to the macro's
shapes (0.42 um on Metal1 to Metal5 and 3 um on the top metals, which the
edge margins already give). No layer inside the macro is left for the chip
to fill. The SRAMs carry no fill of the macro's on any layer; the density
windows over them pass with the fill around them (top sign-off, drc).

Antennas
========

Every gate on a net that reaches an input port has an antenna diode beside
it, so the chip's wire to any input is protected by the diode's 2.02 um2 of
diffusion whatever its length. Outputs are driven from the diffusion of the
driving cell. Both LEF views give every signal pin its partial metal area
on each layer, and its gate and diffusion areas (``make handoff-antenna``
checks that no pin lacks them). On the hand-off of release 1.2:

=========  =======  ====  ===============  ===============  ================
view       pins     of    gate area, um2   diffusion, um2   partial metal,
                                                            um2
=========  =======  ====  ===============  ===============  ================
tpg_top    inputs   489   0.109 to 1.535   2.015 to 8.062   1.13 to 168.67
tpg_top    outputs  259   none             0.632 to 0.709   0.87 to 142.69
tpg_tile   inputs   149   0.109 to 1.451   2.015            0.38 to 43.86
tpg_tile   outputs  331   none             0.709            0.48 to 47.23
=========  =======  ====  ===============  ===============  ================

The four unread inputs (``apb_penable``, ``apb_pprot``) reach no gate and
have no figures. An input's diode makes the kit's antenna rule hold for any
length of chip wire. An output's net ends at the chip's receiving gates, so
the chip counts the partial metal area given above on that net too, or
puts a diode at its receiver.

The stricter antenna check on the merged GDS holds every net that reaches
an input port to a cumulative ratio of 150 at most, three quarters of the
kit's 200. Each gate on such a net keeps a diode's width of free sites
beside it from placement on, its diode is put into those sites at global
route, and gate and diode are locked through the later repairs, so every
port gate abuts its diode in the final layout (492 of 492 on release 1.3).
The worst port net of release 1.3 reads 59.4 (``link_data[245]``), and the
worst ratio on the die is 199.9, on Metal4 of a net inside the top, below
the kit's limit (record "Top: port diodes beside their gates").

Supplies
========

``VDD`` and ``VSS`` are pins on the macro's TopMetal2 straps. Each strap is
4 um wide and runs east to west from x = 10.08 um to x = 2,909.76 um.

=======  =======  ===================================  =========
net      straps   lower edge, um                       layer
=======  =======  ===================================  =========
``VSS``  32       y = 29.34 + 60.48 n, n = 0 to 31     TopMetal2
``VDD``  32       y = 59.58 + 60.48 n, n = 0 to 31     TopMetal2
=======  =======  ===================================  =========

Below them the macro's TopMetal1 straps stand every 30 um (x = 28.08 + 30 n
um, n = 0 to 95, 4 um wide). The gaps between the straps of both top
metals hold the macro's fill, so the chip's grid joins the pins from
above, or with its own TopMetal2 rails continuing the straps from the west
or east edge.

The macro's static drop budget is 2.5% per rail from its pins, shared as
1.0% in the top's grid and 1.5% in a tile's. The sign-off runs on the final
layouts measured 0.132% (``VDD``) and 0.178% (``VSS``) at the top and
0.071% (``VDD``) and 0.066% (``VSS``) in the tile, with every pin shape
held at the ideal supply. The chip should therefore land on every strap at
many points, and its own drop down to the pins comes on top of the
macro's.

Under full load the macro draws about 266 mW at the typical corner:
156.0 mW in cells and clock tree (35.4 mW of it in the tree) and 109.6 mW
in the twelve SRAMs. With the links running and no hits (bench
``test=idle``) the cells draw 23.2 mW and the SRAMs 107.1 mW. The memory
test, idle in every workload, takes 0.39 mW of it at idle and 0.78 mW at
full load (its gates' clock pins and the tree to them, and the buffers
beside its compares). These
figures take the activity of every net from a simulation of the routed
netlists (the top and its four tiles, flat, with scan, clock trees and
repair buffers) under the top testbench, over the window that the bench
marks for each workload, with the routed parasitics (``make
power-routed``). The cells carry no delays in that simulation, so glitches
are left out. In one tile's lanes, simulated with the tile's extracted
delays at the typical corner, glitches add 22.3% at full load and 0.6% at
idle (``make power-glitch``, record "Glitch power of the lanes"); the
top's glitches were not measured. The SRAM figures are estimates from the
internal power tables of the SRAM's Liberty at the activity of each run.

The cooling budget should take the worst corner. ``make power-corners``
repeats the estimate with the slow and fast cell and SRAM views, on the
extraction times 1.12 (slow) and 0.88 (fast), with the same activity. On
the release 1.5 layouts, in mW (cells and clock tree; SRAMs apart):

==========  ======  ========  =====  ========================  ==========  ==========
corner      full    partial   idle   SRAMs (full, partial,     partial of  idle of
                                     idle)                     full        full
==========  ======  ========  =====  ========================  ==========  ==========
slow        131.3   57.2      19.6   91.9, 90.9, 90.0          43.5%       15.0%
typical     156.0   67.7      23.2   109.6, 108.2, 107.1       43.4%       14.9%
fast        187.6   81.0      27.6   140.6, 137.8, 135.6       43.2%       14.7%
==========  ======  ========  =====  ========================  ==========  ==========

The fast corner, at 1.32 V, gives the most: about 328 mW for the macro
at full load, and about 356 mW if the four tiles glitch as the measured
one does at the typical corner (22% in the lanes). Both ratio limits of
the specification hold at every corner (idle 16%, 25% occupancy 45%);
idle is over this project's target of 14% (open items). Since release
1.4 the top compares every sample with its own copy of the thresholds as
the words arrive, so a link running with no hits carries zeros into its
SRAM and the tiles; what remains at idle is the clock tree and the gates
that run every cycle, the SRAMs' accesses and the links' receive path.

The propagated estimate of earlier releases takes the testbench's activity
on registers, clock gates and ports only and propagates it through the
logic (``make power-routed-propagated``). It counts far more transitions in
the lanes' arithmetic than the simulation shows, which inflates full load
and lowers both ratios:

==========  ======  ========  =====  ==========  ==========
corner      full    partial   idle   partial of  idle of
                                     full        full
==========  ======  ========  =====  ==========  ==========
slow        227.5   78.6      22.6   34.6%       9.9%
typical     268.4   92.8      26.7   34.6%       10.0%
fast        325.3   111.7     31.8   34.3%       9.8%
==========  ======  ========  =====  ==========  ==========

Clocks and resets
=================

``clk_tp`` and ``pclk`` are asynchronous, and every crossing between them
is synchronized inside the macro. The chip's clock trees should be
balanced to the insertion delay that the Liberty views give (the clock
tree paths of ``clk_tp`` and ``pclk``).

==========  ==========  ======  ==========================  ================
clock       function    shift   setup uncertainty           hold uncertainty
==========  ==========  ======  ==========================  ================
``clk_tp``  6.666 ns    40 ns   0.2 ns (1.2 ns in shift)    0.05 ns
``pclk``    20 ns       40 ns   0.6 ns (1.2 ns in shift)    0.05 ns
==========  ==========  ======  ==========================  ================

The Liberty views of release 1.2 (``make handoff`` in the clean checkout
of the record "Release 1.2") give these clock figures for the rising edge,
at the smallest input slew of their tables:

==========  =======  ================  ===============  ==================
clock       corner   insertion, ns     minimum period,  minimum pulse,
                                       ns               high / low, ns
==========  =======  ================  ===============  ==================
``clk_tp``  slow     1.839 to 2.831    6.585            0.811 / 0.710
``clk_tp``  typical  1.196 to 1.853    4.191            0.538 / 0.516
``clk_tp``  fast     0.824 to 1.296    2.824            0.380 / 0.388
``pclk``    slow     0.585 to 0.638    4.195            0.420 / 0.386
``pclk``    typical  0.375 to 0.410    2.856            0.268 / 0.243
``pclk``    fast     0.251 to 0.281    2.076            0.172 / 0.160
==========  =======  ================  ===============  ==================

The insertion delay spans the earliest to the latest sink. At the slow
corner (flat timing, midway between early and late arrival) the top's
registers arrive from 2.44 to 2.87 ns and the tiles' from 2.51 to 2.68 ns;
each tile's clock pin is buffered so that its registers sit between the
top registers that launch into it and those that capture from it, and
register pairs across a tile's edge are at most 0.186 ns apart (0.146 ns
at the fast corner; the project's clock spread check allows 0.3 ns). The
SRAM clock pins are the earliest on purpose, because they are clocked
ahead of their read data registers, and the latest are top registers.
The slow minimum period of ``clk_tp`` leaves 0.081 ns of the 6.666 ns
period; its path runs inside the link logic, from the read controller's
freed count into a holding register.

Both resets, ``rst_tp_n`` and ``presetn``, are active low, asserted
asynchronously and released through two-flop synchronizers inside the
macro. Each must stay low for at least 8 ``pclk`` cycles (160 ns, which is
24 ``clk_tp`` cycles) with both clocks running. They may be asserted and
released in any order. Their ports have no clock, and assertion must reach
every flop within one ``clk_tp`` period (6.666 ns from the pin).

After ``rst_tp_n`` is released the macro waits for each enabled link to
show a quiet gap of 8 cycles and then a frame marker, so the sources must
restart all links together after the release. A typical bring-up is:

#. Hold both resets for at least 8 ``pclk`` cycles, then release them.
#. Write the channel constants and windows over APB, and
   ``CONTROL.LINK_ENABLE`` if not all links are used.
#. Write ``CONTROL.RESYNC``, then have the sources stop for at least 8
   cycles and restart all links together.
#. Read ``STATUS`` until ``RUNNING`` is set. The streams are valid from
   then on, and frame numbers start at 0.

If ``STATUS.LOST`` shows a link later, its towers read as zero until the
next resync, and ``DROPPED`` counts the frames that the macro skipped to
keep the latency bound.

Port budgets
============

An input delay is the time that the chip may take, after its clock edge
reaches the macro's registers, to bring a signal to the pin. An output
delay is the time that the chip needs from the pin to its own capturing
edge. Both count from the mean clock arrival at the macro's registers of
that clock, so the chip's launch and capture registers should be clocked
as close to that arrival as its tree allows. Every input is timed as driven
by ``sg13g2_buf_4`` and every output with a 10 fF load.

=======================================  ========  ======  ===============  =====
ports                                    mode      clock   delay, ns        min
=======================================  ========  ======  ===============  =====
``link_*``                               all       clk_tp  input 2.7        0
``stream_*``                             all       clk_tp  output 3.0       0
APB4 inputs                              all       pclk    input 10.0       0
APB4 outputs                             all       pclk    output 10.0      0
``scan_in[19:0]``, ``scan_en``           shift     clk_tp  input 16.0       0
``scan_out[19:0]``                       shift     clk_tp  output 16.0      0
``scan_in[20]``, ``scan_out[20]``        shift     pclk    16.0 each way    0
``scan_in``, ``scan_out``                func,     none    6.666 at most,   none
                                         capture           no hold check
``scan_mode``                            all       none    static, not      none
                                                           timed
``rst_tp_n``, ``presetn``                all       none    6.666 at most,   none
                                                           no hold check
=======================================  ========  ======  ===============  =====

``scan_en`` is timed in shift mode only, against its budget, to the scan
enable of every flop and the test enable of every clock gate, in the top
and in the tiles, at the shift clock. The first capture edge must
therefore come at least one shift period (40 ns) after the ``clk_tp`` edge
from which ``scan_en`` falls. ``scan_mode`` is
static in each test mode (Test modes), so every mode holds it by case
analysis and nothing times it.

Stream outputs leave their registers through one to three buffers. Each
link input reaches its input register, or the enable of that register's
clock gate, through one to five buffers and hold delay cells (229 of the
408 through one), because hold into these registers was repaired with
0.1 ns of extra uncertainty.

Timing views and corners
========================

Setup is signed off at the slow corner and hold at the fast one. The
typical corner serves power and the clock slew limit. Each corner has its
own Liberty view and its own SPEF:

=======  ====================  ====================  =======  ==========================
corner   cells                 SRAM                  RC       files
=======  ====================  ====================  =======  ==========================
slow     ``slow_1p08V_125C``   ``slow_1p08V_125C``   max      ``*_slow.lib``,
                                                              ``*_max.spef``
typical  ``typ_1p20V_25C``     ``typ_1p20V_25C``     nominal  ``*_typ.lib``,
                                                              ``*_nom.spef``
fast     ``fast_1p32V_m40C``   ``fast_1p32V_m55C``   min      ``*_fast.lib``,
                                                              ``*_min.spef``
=======  ====================  ====================  =======  ==========================

The kit's pattern rules for the extractor are nominal only. The maximum and
minimum SPEF are the nominal extraction with every capacitance times 1.12
and 0.88, the way the sign-off builds its corners, with the resistance as
extracted. The values are written out scaled, so ``*C_UNIT`` stays 1 PF.

Each Liberty view is a timing model written in a session of its own, with
one corner and that corner's SPEF loaded, from the functional constraints
without the port drivers (which would count into every arc). The views
cover functional mode only, and they leave out the exceptions that end on
a port, such as the bound on ``scan_out``, so they are a little tight
there. The scan ports in shift mode are timed with the netlist, the SPEF
and the shift SDC. Across the tiles' edges the views agree with flat
timing within 20 ps at both corners, and no class of path reads more than
15 ps better on the views than flat.

For flat timing of the whole macro, read ``tpg_tile.v`` beside
``tpg_top.v`` and each tile's SPEF under its instance path (``u_tile_0``
to ``u_tile_3``), as the project's own flat timing check does.

Hand-off SDC
============

The constraints in ``constraints/`` count each port budget from the mean
register arrival through a helper procedure of the sign-off command, which
a chip team may not have. The hand-off SDC of each level and mode is
therefore written by the timer from the final database after the clock
tree, with all three corners and their SPEF loaded and the level's drivers
and mode constraints read. It differs from ``constraints/`` in these ways:

* Every port delay names one register clock pin of its clock with
  ``-reference_pin``, the one nearest the mean arrival at all three
  corners. On the layouts of the first cut of release 1.1 the pins lay
  within 6 ps of the mean on the top's ``clk_tp`` and within 2 ps
  elsewhere (not measured again on the second cut, whose hand-off SDC the
  read-back passes), while the sign-off picks its own pin at each corner.
* The drivers of ``constraints/*_drivers.sdc`` are part of each file, one
  ``set_driving_cell`` a port, without a library name, so that a session
  with one corner's libraries takes its own buffer.
* Lists, loops and variables are expanded to one command an object, the
  exceptions included, and the comments are gone. The clocks are
  propagated.
* ``set_units -time ns -capacitance pF`` states the units.

Apart from the reference pins, each file equals the constraints as the
sign-off read them at each corner, line for line. The files are meant for
timing the macro with its netlist and SPEF. A chip run that uses the
Liberty views needs only the chip's own constraints at the macro's ports,
set from the budgets above.

The top has three modes (``func``, ``shift`` and ``capture``) and the tile
two. The tile has no ``scan_mode`` input, so it has no capture view, and
its ``func`` file also times its capture cycles.

Read-back check
===============

``make handoff-check`` loads each level from its hand-off netlist with the
kit's LEF and Liberty (and, at the top, the tile's and the SRAM's), one
mode's SDC and one corner's SPEF, and times it at the slow, the typical
and the fast corner, fifteen sessions in all (the typical ones since the
second cut of release 1.1, and the top's capture mode since release 1.5).
The rows of release 1.4 come from the hand-off run on its layouts with the
capture SDC (record "Capture mode"). A session fails on a missing file, an
instance without LEF or Liberty, an SDC line that is not plain SDC or a
lookup that finds nothing, a loaded net without parasitics, or negative
slack. It also checks the collected files against their checksum lists.
``make handoff-check-faults`` plants seven faults, from a missing SPEF to
the constraints file that calls the sign-off helper, and each must fail.

========  =======  ========  ===========  ===========  ===========================
level     mode     layouts   setup, slow  hold, fast   setup / hold, typical
========  =======  ========  ===========  ===========  ===========================
tpg_tile  func     1.2       +0.124 ns    +0.093 ns    +1.324 ns / +0.172 ns
tpg_tile  shift    1.2       +18.736 ns   +0.093 ns    +19.360 ns / +0.172 ns
tpg_top   func     1.2       +0.081 ns    +0.105 ns    +2.213 ns / +0.255 ns
tpg_top   shift    1.2       +0.769 ns    +0.127 ns    +3.080 ns / +0.255 ns
tpg_top   func     1.4       +0.110 ns    +0.100 ns    +1.601 ns / +0.240 ns
tpg_top   capture  1.4       +0.110 ns    +0.116 ns    +1.601 ns / +0.240 ns
========  =======  ========  ===========  ===========  ===========================

The parasitics of the views include the metal fill. The sign-off's own
extraction leaves the fill out (it gives the same slack with and without
fill), so its figures on the release 1.2 layouts (tile +0.486 and +0.113 ns, top
+0.272 and +0.147 ns) stand above these, also because the sign-off reads an older
revision of the cell Liberty (open items).

Scan and test modes
===================

The macro has full scan with 21 chains. ``scan_en`` selects shift and is
the test enable of every clock gate. ``scan_mode`` bypasses both reset
synchronizers by their ports and holds every SRAM's memory enable low.

==========  ========  ====================  ====================================
chains      clock     flops                 ports
==========  ========  ====================  ====================================
0 to 15     clk_tp    1,117 each            tile ``t`` chain ``c`` on
                                            ``scan_in[4t+c]``, ``scan_out[4t+c]``
16 to 19    clk_tp    1,508, 1,509, 1,509,  ``scan_in[19:16]``, ``scan_out[19:16]``
                      1,509 (release 1.5)
20          pclk      102 (release 1.5)     ``scan_in[20]``, ``scan_out[20]``
==========  ========  ====================  ====================================

No chain mixes clocks, so there is no lockup latch, and no chain ends on a
synchronizer's first stage. In the shift simulation chain 20 was shifted on
``pclk`` alone and the others on ``clk_tp`` alone, at the 40 ns shift
period. Every chain was shifted through in simulation of the final netlists
(``make scan-shift``, 21 of 21 chains at the top and 4 of 4 in the tile).
The SRAMs are not on the chains and scan holds them disabled. They are
tested by the memory BIST (Memory test below), through their functional
pins; the macros' own BIST pins stay tied off.

Test modes
----------

The pins are set as follows in each mode:

=======  ===========  =============  ======================  ==============================
mode     ``scan_en``  ``scan_mode``  ``clk_tp`` / ``pclk``   ``rst_tp_n``, ``presetn``
=======  ===========  =============  ======================  ==============================
func     0            0              6.666 ns / 20 ns        asserted at any time, released
                                                             through the synchronizers
shift    1            1              40 ns / 40 ns           held high
capture  0            1              6.666 ns / 20 ns        held high, or pulsed while
                                                             both clocks are stopped
=======  ===========  =============  ======================  ==============================

In capture the reset ports drive the reset trees directly through the
synchronizer bypass, so a reset port may change only while both clocks are
stopped.

Each mode has its own constraints:

=======  ==============================  ==============================
mode     ``tpg_top``                     ``tpg_tile``
=======  ==============================  ==============================
func     ``tpg_top_func.sdc``,           ``tpg_tile_func.sdc``,
         the Liberty views               the Liberty views
shift    ``tpg_top_shift.sdc``           ``tpg_tile_shift.sdc``
capture  ``tpg_top_capture.sdc``         ``tpg_tile_func.sdc``
=======  ==============================  ==============================

The capture SDC keeps the functional clocks, uncertainties and port budgets
and sets ``scan_mode`` to 1. The reset ports keep the bound of 6.666 ns to
every reset pin, tiles included, and have no hold or removal check, since
they move only with the clocks stopped. The SRAM enables are constant 0, so
nothing is timed into the SRAMs' address, data and enable pins, while their
read data still reaches the read data registers. The chain ports carry
nothing while ``scan_en`` is 0 and are bounded as in ``func``. The Liberty
views cover ``func`` only, so a chip run that times capture uses the
netlist, the SPEF and the capture SDC.

On the release 1.5 layouts the capture mode meets timing with these
margins (record "Release 1.5"; the release 1.4 layouts in record "Capture
mode"):

========================  ===========  ===========  =========================
run                       setup, slow  hold, fast   reset ports, slow
========================  ===========  ===========  =========================
sign-off timing           +0.296 ns    +0.095 ns    +1.683 ns (recovery)
flat timing               +0.028 ns    +0.036 ns    +1.853 ns (into the tiles)
hand-off read-back        +0.028 ns    +0.065 ns    \-
========================  ===========  ===========  =========================

The sign-off times the tiles by their Liberty views, while the flat timing
links their netlists and reaches the reset pins inside them. The worst
capture setup path is the same as in ``func`` in every run.

Chain description
-----------------

``make handoff`` writes the chains of each level into its hand-off folder,
``tpg_top_scan_chains.txt`` and ``tpg_tile_scan_chains.txt``. The order
comes from the listing that the stitch step leaves, and every link is
checked in the final DEF before the file is written: the first flop's
``SCD`` must be driven by the chain's ``scan_in``, every other ``SCD`` by
the previous flop's ``Q``, and the chain's ``scan_out`` by the last flop's
``Q``. A link may pass through buffers, hold delay cells and inverter
pairs, and nothing else. Every flop must be clocked from its chain's clock
port, and every scan flop of the level must be on one chain. If any of
this fails, no file is written. ``make scan-chains-fault`` cuts chain 2 of
the tile in a copy of its DEF, and the writer must refuse it.

The first line names the generator and the second the columns. Each chain
then has a line with its number, clock, ``scan_in`` and ``scan_out`` ports
and length, followed by its cells, one a line, from ``scan_in`` to
``scan_out``. After as many shift cycles as the chain is long, the first
bit shifted in sits in the last cell and appears at ``scan_out``. Cell
names are the netlist's instance names without escapes, and the top's
file gives the tiles' cells under their instance. The start of the top's
file:

.. code-block:: text

   # tpg_top scan chains, written by scripts/scan_shift.py describe from build/top/tpg_top.def
   # chain clock scan_in scan_out length, then the cells from scan_in to scan_out
   chain 0 clk_tp scan_in[0] scan_out[0] 1117
     u_tile_0/g_lane[2].g_used.u_lane.prompt_sum[15]$_DFF_PN0_
     u_tile_0/g_lane[2].g_used.u_lane.prompt_sum[14]$_DFF_PN0_

Memory test
-----------

The memory BIST runs March C- over all twelve SRAMs, solid background and
then checkerboard, in 5,636 ``clk_tp`` cycles (37.6 us at 150 MHz), in
``func`` mode at the functional clocks (specification, Memory test). A
tester runs it over APB:

1. Release both resets, with ``scan_en`` and ``scan_mode`` at 0.
2. Write ``CONTROL`` = 0x00010000 (every link disabled, resync). A start
   is refused with ``PSLVERR`` until the links taken at the last common
   start are none.
3. Self-check, to see each collar fail before a pass is trusted: write
   ``BIST_CONTROL`` with ``CHECK``, one SRAM (or ``CHECK_ALL_SRAMS``), one
   address, one element or all, and one background bit.
   Poll ``BIST_STATUS`` until ``DONE`` (at most 5,636 ``clk_tp`` cycles
   after ``PREADY``) and check that only the chosen SRAMs' flags are set and
   that the record holds the chosen address, element, background and bits.
   Twelve runs with one SRAM each show every collar's flag and every bit of
   the compare.
4. Test: write ``BIST_CONTROL`` = 0 and poll until ``DONE``. A pass has
   ``FAIL`` and every flag at 0. On a fail, ``BIST_STATUS`` names the
   first failing read (SRAM, address, element, background) and
   ``BIST_FAIL_WORD`` and ``BIST_FAIL_BITS`` give the word read and the
   bits that differ, for the failure map.
5. Return to traffic with ``CONTROL`` = ``LINK_ENABLE`` and ``RESYNC``; the
   SRAMs hold test data until the links write them again.

A start or a resync during a run is refused, and ``rst_tp_n`` aborts a run
and clears its status. A run during which ``scan_en`` or ``scan_mode`` is
high has no result, and both resets must follow it. The BIST adds no port
and no timing mode: its paths are timed in ``func``.

Metal-only ECOs
===============

Both levels carry groups of spare cells on their base layers, so that a fix
found after the masks are made can be done in the metal and via masks
alone. A tile holds 32 groups and the top 90, each of twenty cells: two
inverters, two ``sg13g2_buf_4``, two NAND2, two NOR2, an AOI21, an OAI21,
an XOR2, a MUX2, a hold delay cell (``sg13g2_dlygate4sd3_1``), a scan flop
with reset (``sg13g2_sdfrbp_1``), two antenna diodes and four tie-low
cells. Every functional cell is within 150 um of a full group, or 400 um
for a cell in an SRAM pair channel. The hand-off lists each level's
spares (``tpg_tile_spares.txt``, ``tpg_top_spares.txt``), one cell a line:
name, cell, x and y of its centre in um, region, then the tie net of each
input, or for a flop its clock, reset root and scan chain with its
position. Names are ``spare_<region>_<group>_<cell>``.

Every gate input of a spare sits on its group's tie net and every output
is open. A spare flop is already clocked from an ungated leaf of its
domain's tree, on that domain's reset and on a scan chain, with D tied
low; a fix connects its D and Q only, so no clock, reset or scan-enable
net gains a load.

========================  ===============================================
a fix may                 a fix may not
========================  ===============================================
cut pins from nets and    add, remove, move or resize a cell, fill cell or
put them on new or        diode; touch the pins, the outline, the power
existing nets; reroute    grid, or (in a tile) Metal5 and its fill; change
the nets it touches       any net it does not name
========================  ===============================================

A fix in one tile changes all four copies, so a fix that concerns one tile
is made at the top, with the top's groups in the spine and the east strip
beside the tiles' pins. A tile fix reaches the block only through a top
stage that reads the patched tile's LEF, GDS, Liberty and parasitics, times
the top with them and merges the top's GDS again; the tile's abstract must
stay the same pin for pin.

A register of n bits takes n groups, with the group's mux feeding Q back
for an enable, and is clocked every cycle. A hold fix at one port can go
behind its held input buffer with the group's delay cell (0.30 to 0.36 ns
at the fast corner, 0.71 to 0.74 ns of setup at the slow one), but not
across a whole link, and a hold fix at an SRAM input in the middle of a
pair channel is not possible in metal.

To run the stage, write the patch in ``eco/`` (lines ``net NAME``,
``disconnect INST PIN``, ``connect INST PIN NET``) and run ``make
eco-trial`` with ``ECO_TILE_PATCH`` or ``ECO_TOP_PATCH`` set to it, from a
checkout whose build holds the release (the stage refuses a start whose
DEF or GDS does not match ``eco/release.sha256``). The results land in
``build/eco/``: ``tile_trial/`` and ``top_trial/`` for the levels and
``tile_trial_top/`` for the top with the patched tile, each with its DEF,
GDS, netlist, parasitics and, for the tile, its abstract and timing views.
The stage fails on a router violation, on a wire comparison that finds
any change outside the patch nets, and on a patch net over an antenna
ratio of 150. Sign off each result with its own configuration
(``signoff/tpg_tile_eco_trial.toml``, ``signoff/tpg_top_eco_trial.toml``
and ``signoff/tpg_top_tile_eco_trial.toml`` show the form), whose
``[frozen]`` table keeps the base layers against the release. A
functional fix also needs its RTL change as a patch in ``eco/``, applied
by make to a copy that its configuration names as the design; that path
has not been tried.

Threshold writes while traffic runs
===================================

The top judges every sample against its own copy of the channel's
threshold as the word arrives on the west ports, and the lanes judge it
again (specification, Hit). Software sees one register (``GAIN``, bits
23:16), and a ``GAIN`` write updates both copies. The copy at the top
cannot be read back, so the only way to bring the two copies into step
after a scan test is ``rst_tp_n``.

For software that writes thresholds while the links run:

* Raising a threshold, or writing ``GAIN`` with the threshold unchanged,
  follows the rule of every other constant: the written tower is exact
  from the third output frame after ``PREADY``.
* Lowering a threshold takes longer when the links are skewed. Words that
  arrived before the write were judged against the old, higher value and
  set to 0 where they fell below it, and a leading link keeps up to 256
  cycles of words in its SRAM. The tower is exact from the first output
  frame whose words all arrived after ``PREADY``, or the third after
  ``PREADY`` if that is later. With the links aligned that is the fifth or
  sixth output frame after ``PREADY``; with a lead of L cycles add about
  L/4 frames (about 69 frames at a lead of 256).
* A later write to the same channel does not shorten that span.
* A lowering write cut off by ``presetn`` is bounded from ``presetn``'s
  rise instead of ``PREADY``.

A simple rule that covers every case is to ignore the written tower for 70
output frames after the ``PREADY`` of a threshold write, or to write
thresholds only while the streams' output is not used (between runs, or
before a resync).

Latency
=======

Cycle 0 is the ``clk_tp`` cycle in which the latest link's frame marker is
on the west ports. The bound is 24 cycles. The stages behind these figures
are in the specification, Latency.

==============================================  ===========  ===========
case                                            word 0 on    word 3 on
                                                the east     the east
                                                ports        ports
==============================================  ===========  ===========
every frame after the common start              18           21
every frame after a loss, until the next        18 + h       21 + h
resync, where the latest remaining link holds
h words (0, 1 or 2)
a link that led by 255 or 256 cycles becomes    19 or 20     22 or 23
the latest after the late link is lost
==============================================  ===========  ===========

A link holds words only when it led the latest link by 255 or 256 cycles
(254 or 255 after a lag loss at the start), and never more than two, so
23 cycles is the worst case. The frame in progress at a loss is timed from
the marker of the link that was the latest when it started, and it too
leaves word 3 in cycle 21 plus that link's held words. A frame takes 4.000
cycles at the full rate. The bench's workload run shows 21 cycles at worst
(bench ``test=workload``) and its lead run 23 and 22 cycles at leads of 256
and 255 (bench ``test=lead``).

Open items
==========

* Idle power is 15.8% of full load at the typical corner (15.9% slow),
  under the specification's 16% but over this project's target of 14%
  (``signoff/pending``), and the full load with the top's glitches counted
  is not measured.
* Three spare flops of the ``pclk`` domain (``spare_apb_40_ff``,
  ``spare_apb_41_ff``, ``spare_apb_54_ff``) have their reset pins tied
  high. A metal-only ECO that uses one of them must also join its reset
  pin to the ``pclk`` reset tree.
* ``scan_en`` reaches the scan enables through a long series chain of
  small buffers. It meets its budget in shift mode, with 0.34 ns to spare
  in flat timing with fill at the slow corner.

* The bench predicts the drops of the loss rule exactly only in the cases
  of design review row E1. After a random stop of the latest link and a
  random lag loss at the start (rows E12 and E13) it checks lower bounds of
  the drops and the latency bound of every later frame, though the
  specification now fixes the cycles that decide them. The two cases of
  row E14 in which the next link waits again are not run.
* The bench counts an access after ``presetn`` while ``rst_tp_n`` is still
  low without checking its figure, and no run sweeps the window in which
  such an access is served (rows F2 and M7).
* The sign-off reads the cell Liberty of the OpenROAD flow's platform
  (revision 0.1.3), while the flow, the views and the read-back read the
  kit's (revision 0.1.4). The read-back has 0.21 ns less setup slack and
  34 ps less hold slack than the sign-off at the top, and 0.07 ns and
  29 ps less in the tile. The Liberty revision accounts for all of it but
  0.07 ns of the top's setup, which has not been traced. All figures are
  still met.
* The corner SPEF files are the nominal extraction scaled, not extractions
  with corner rules, and crosstalk is not analysed.
* No test patterns or fault coverage have been produced for the capture
  mode, and no capture cycle has been simulated.
* The memory test covers the SRAMs through their functional pins; it does
  not target data retention, an enable stuck active, or coupling between
  bits of equal parity in one word (specification, Memory test, Faults
  detected), and the selects' functional inputs are tested by traffic
  only. A run has been simulated in RTL and at gate level (the sign-off's
  gate simulation), not on silicon timing.
* The top's routine sign-off leaves the kit's extra DRC decks out; they were
  run once on each release's filled GDS (records "Release 1.1" and
  "Release 1.2").
* The SRAMs carry no fill of the macro's. The density windows over them
  pass with the fill around them, but the SRAM's own layout was not judged
  against the fill rules by this project.
* The GDS and the top's LEF were collected and checksummed, but no
  chip-level tool has read them.
* The hand-off targets are not part of CI, because they need the top's
  final stage, which CI does not build. ``make signoff`` runs them.
