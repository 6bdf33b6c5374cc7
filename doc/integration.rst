=================
Integration notes
=================

Kermanshah-TPG is delivered as one hard macro, ``tpg_top``. Its GDS already
holds the twelve SRAMs and the four hardened tiles, so the chip places one
cell, joins its two supplies on TopMetal2 and connects the ports of the
interface description. The tile's own views come with it for flat timing
and for reference, but the chip never places a tile.

The figures below come from the layouts that passed sign-off (commit
8a5eb9c) and from the hand-off run on them (record "Hand-off views of the
closed layouts"), unless a line names another record.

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
          ``tpg_top_shift.sdc``             ``tpg_tile_shift.sdc``
========  ================================  ================================

The netlists hold every placed cell, fill included, without supply
connections. In ``tpg_top.v`` the tiles and SRAMs are instances of
``tpg_tile`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``. The tile's LEF, GDS
and Liberty are in its hand-off folder, and the SRAM's come with the kit. ``make handoff-check`` reads the collected files
back as a chip team would (below).

Outline and pins
================

The macro is 2,820.96 x 2,022.30 um (5.70 mm2, aspect 1.39). It is meant to
sit as drawn (R0), with its west edge towards the deserializers and its east
edge towards the serializers. No pin is on the north edge. Every signal pin
is a 0.20 x 0.72 um shape at the die edge.

=====  =========================================  =======  ==========================
edge   ports                                      layer    span along the edge, um
=====  =========================================  =======  ==========================
west   ``link_data``, ``link_valid``,             Metal3   y = 165 to 1,864, at the
       ``link_frame`` (408 pins)                           mouths of the SRAM pair
                                                           channels
east   ``stream_data``, ``stream_valid``,         Metal3   y = 181 to 1,841, beside
       ``stream_frame`` (204 pins)                         the tiles that feed them
south  ``clk_tp``, ``rst_tp_n``                   Metal2   x = 777.12 and 782.88
south  ``scan_en``, ``scan_mode``, ``scan_in``,   Metal2   x = 1,518 to 2,211
       ``scan_out``
south  APB4 (88 pins), ``pclk``, ``presetn``      Metal2   x = 2,242 to 2,314
south  ``apb_penable``, ``apb_pprot``             Metal2   x = 2,784, unread
=====  =========================================  =======  ==========================

Signals and the SRAM and tile grids use Metal1 to Metal5 all over the
macro, so the LEF blocks those layers over the whole die. The chip may
route across the macro on TopMetal1 (vertical) and TopMetal2 (horizontal)
in the 26 um gaps between the macro's own straps, which the LEF blocks.

Supplies
========

``VDD`` and ``VSS`` are pins on the macro's TopMetal2 straps. Each strap is
4 um wide and runs east to west from x = 10.08 um to x = 2,810.88 um.

=======  =======  ===================================  ========
net      straps   lower edge, um                        layer
=======  =======  ===================================  ========
``VSS``  33       y = 29.34 + 60 n, n = 0 to 32        TopMetal2
``VDD``  33       y = 59.34 + 60 n, n = 0 to 32        TopMetal2
=======  =======  ===================================  ========

Below them the macro's TopMetal1 straps stand every 30 um (x = 28.08 + 30 n
um, 4 um wide). The chip's grid can join the pins in two ways: its own
TopMetal2 rails continue the straps from the west or east edge, or its
TopMetal1 stripes cross the macro in the gaps between the TopMetal1 straps
and rise to the pins through TopVia2.

The macro's static drop budget is 2.5% per rail from its pins, shared as
1.0% in the top's grid and 1.5% in a tile's. The sign-off runs measured
0.13% at the top (VDD and VSS) and 0.07% (VDD) and 0.04% (VSS) in the tile,
with every strap held at the ideal supply over its whole length. The chip
should therefore land on every strap at many points, and its own drop down
to the pins comes on top of the macro's. Under full load the macro draws about
362 mW at the typical corner, 252.78 mW in cells and clock tree and
109.49 mW in the SRAMs, which is an estimate from activity (record "Own
checks on the closed layouts").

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

The Liberty views give these clock figures, at the smallest input slew of
their tables:

==========  =======  ================  ===============  ==================
clock       corner   insertion, ns     minimum period,  minimum pulse,
                                       ns               high / low, ns
==========  =======  ================  ===============  ==================
``clk_tp``  slow     1.524 to 2.160    6.486            0.661 / 0.561
``clk_tp``  typical  0.936 to 1.337    4.060            0.425 / 0.372
``clk_tp``  fast     0.610 to 0.900    2.733            0.278 / 0.246
``pclk``    slow     0.442 to 0.587    4.631            0.385 / 0.291
``pclk``    typical  0.280 to 0.377    3.001            0.240 / 0.177
``pclk``    fast     0.185 to 0.255    2.082            0.150 / 0.110
==========  =======  ================  ===============  ==================

The insertion delay spans the earliest to the latest sink. The SRAM clock
pins are the earliest on purpose, because they are clocked ahead of their
read data registers. The slow minimum period of ``clk_tp`` leaves the
0.180 ns of setup slack that the read-back finds.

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

=======================================  ======  ======  ===============  =====
ports                                    mode    clock   delay, ns        min
=======================================  ======  ======  ===============  =====
``link_*``                               both    clk_tp  input 2.7        0
``stream_*``                             both    clk_tp  output 3.0       0
APB4 inputs                              both    pclk    input 10.0       0
APB4 outputs                             both    pclk    output 10.0      0
``scan_in[19:0]``, ``scan_en``,          shift   clk_tp  input 16.0       0
``scan_mode``
``scan_out[19:0]``                       shift   clk_tp  output 16.0      0
``scan_in[20]``, ``scan_out[20]``        shift   pclk    16.0 each way    0
``scan_in``, ``scan_out``                func    none    6.666 at most,   none
                                                         no hold check
``rst_tp_n``, ``presetn``                both    none    6.666 at most,   none
                                                         no hold check
=======================================  ======  ======  ===============  =====

Stream outputs are register outputs. Each link input passes one buffer
into its input register, or into the enable of that register's clock gate,
at the inside of the west edge.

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
timing within 9 ps.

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
  corners. On the present layout the pins lie within 12 ps of the mean
  (``clk_tp`` within 2.3 ps), while the sign-off picks its own pin at each
  corner.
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

Read-back check
===============

``make handoff-check`` loads each level from its hand-off netlist with the
kit's LEF and Liberty (and, at the top, the tile's and the SRAM's), one
mode's SDC and one corner's SPEF, and times it at the slow and the fast
corner, eight sessions in all. A session fails on a missing file, an
instance without LEF or Liberty, an SDC line that is not plain SDC or a
lookup that finds nothing, a loaded net without parasitics, or negative
slack. It also checks the collected files against their checksum lists.
``make handoff-check-faults`` plants seven faults, from a missing SPEF to
the constraints file that calls the sign-off helper, and each must fail.

========  =====  ===========  ===========
level     mode   setup, slow  hold, fast
========  =====  ===========  ===========
tpg_tile  func   +0.318 ns    +0.036 ns
tpg_tile  shift  +19.335 ns   +0.036 ns
tpg_top   func   +0.180 ns    +0.109 ns
tpg_top   shift  +0.682 ns    +0.109 ns
========  =====  ===========  ===========

These are lower than the sign-off's figures (tile +0.403 and +0.051 ns, top
+0.226 and +0.110 ns), because the sign-off reads an older revision of the
cell Liberty (open items).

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
16 to 19    clk_tp    1,185, 1,186, 1,185,  ``scan_in[19:16]``, ``scan_out[19:16]``
                      1,186
20          pclk      91                    ``scan_in[20]``, ``scan_out[20]``
==========  ========  ====================  ====================================

No chain mixes clocks, so there is no lockup latch, and no chain ends on a
synchronizer's first stage. In the shift simulation chain 20 was shifted on
``pclk`` alone and the others on ``clk_tp`` alone, at the 40 ns shift
period.

=======  ===========  =============  ==================================
mode     ``scan_en``  ``scan_mode``  timed by
=======  ===========  =============  ==================================
func     0            0              ``*_func.sdc``, the Liberty views
shift    1            1              ``*_shift.sdc``
capture  0            1              no SDC (open items)
=======  ===========  =============  ==================================

Every chain was shifted through in simulation on the routed netlists
(record "Scan shift and equivalence, routed"). The SRAMs have no BIST
connection (their BIST pins are tied off), so memory test has to use the
functional path through the links and the read controller.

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
after a link is lost                            20 at most   23 at most
a link that led by 256 cycles becomes the       22           25
latest after the late link is lost, until the
next resync
==============================================  ===========  ===========

A frame takes 4.000 cycles at the full rate, and the bench's workload run
shows 21 cycles at worst (bench ``test=workload``).

Open items
==========

* The outline is 1.39:1 against the requirement of about 1.5:1, because a
  1.5:1 die at this height puts the top under its 62% utilization floor
  (pending list, ``outline-aspect``). The outline is to change to about
  1.5:1 at the same area, which will move the size, the pin spans, the
  strap counts and the clock figures on this page.
* The latency bound is missed in one case, 25 cycles after a link that led
  by 256 cycles becomes the latest (design review, rows C4 and D5).
* Two mutants of the RTL survive that no port behaviour can show: a tile
  read strobe also sent on tile writes, and a window write that would also
  write lane 2 of a tile for a lane field the top never sends.
* The sign-off reads the cell Liberty of the OpenROAD flow's platform
  (revision 0.1.3), while the flow, the views and the read-back read the
  kit's (revision 0.1.4). With the kit's, the tile has about 0.1 ns less
  setup slack and 26 ps less hold slack than its sign-off shows. All
  figures are still met.
* The top was laid out against tile views written on nominal parasitics.
  Its next layout and sign-off take the views on corner parasitics, which
  have not been run yet.
* The corner SPEF files are the nominal extraction scaled, not extractions
  with corner rules, and crosstalk is not analysed. The typical corner is
  not read back.
* Capture mode (``scan_mode`` 1, ``scan_en`` 0) has no SDC of its own, and
  no test patterns or fault coverage have been produced.
* The GDS has no metal fill and its density was not checked, and the top's
  routine sign-off left the kit's extra DRC decks out. The chip's fill and
  DRC must cover the macro.
* The hand-off targets are not part of CI, because they need the top's
  final stage, which CI does not build. ``make signoff`` runs them.
