=================
Integration notes
=================

Kermanshah-TPG is delivered as one hard macro, ``tpg_top``, that holds its
twelve SRAMs and four hardened tiles. The chip sees only the ports of the
interface description. This page covers what a chip team needs beyond the
ports: views, placement, supplies, clocks, resets, bring-up and test.

Views
=====

``make handoff`` builds every view from the checkout and collects them under
``build/handoff/``. The files are not committed.

=======  =============================================  ==============================
view     file under ``build/handoff/tpg_top/``          file under
                                                        ``build/handoff/tpg_tile/``
=======  =============================================  ==============================
GDS      ``tpg_top.gds`` (tiles and SRAMs merged in)    ``tpg_tile.gds``
LEF      ``tpg_top.lef``                                ``tpg_tile.lef``
Liberty  ``tpg_top_slow.lib``, ``tpg_top_typ.lib``,     ``tpg_tile_slow.lib``,
         ``tpg_top_fast.lib``                           ``tpg_tile_typ.lib``,
                                                        ``tpg_tile_fast.lib``
netlist  ``tpg_top.v``                                  ``tpg_tile.v``
SPEF     ``tpg_top.spef``                               ``tpg_tile.spef``
SDC      ``tpg_top_func.sdc``, ``tpg_top_shift.sdc``,   ``tpg_tile_func.sdc``,
         ``tpg_top_drivers.sdc`` (port drivers)         ``tpg_tile_shift.sdc``,
                                                        ``tpg_tile_drivers.sdc``
=======  =============================================  ==============================

Placement and supplies
======================

The macro is 2,820.96 x 2,022.30 um and is meant to sit with its west edge
towards the deserializers and its east edge towards the serializers, as
placed (R0). Clock, resets, APB and scan pins are on the south edge. Signals
use Metal1 to Metal5 inside the macro, so the chip may route over it only on
TopMetal1 and TopMetal2 between the macro's own straps. The supplies
``VDD`` and ``VSS`` are pins on TopMetal2 straps of 4 um, which the chip
grid should join along their length. The macro's static IR drop budget is
1.0% at its own level and 1.5% inside each tile, so the chip's grid down to
the macro pins must stay within its own share of the 2.5% per rail.

Clocks and port timing
======================

``clk_tp`` (150 MHz) and ``pclk`` (50 MHz) are asynchronous. Each port
budget counts from the mean clock arrival at the macro's port registers,
which sit at the inside of each edge.

==============  ======================================
ports           budget
==============  ======================================
``link_*``      input delay 2.7 ns on ``clk_tp``
``stream_*``    output delay 3.0 ns on ``clk_tp``
``apb_*``       10 ns each way on ``pclk``
``scan_*``      16 ns each way, shift mode only
==============  ======================================

The macro's timing assumes ``sg13g2_buf_4`` drivers and 10 fF loads at its
ports. The SDC files set each port delay against the mean clock arrival at
the port registers through a helper of the sign-off command
(``at_mean_arrival``). A chip team without that command replaces the helper
by ``-clock`` with the macro's clock insertion delay added to each delay. Stream outputs are register outputs. The insertion delay of
``clk_tp`` inside the macro is given by its Liberty views, and the chip's
tree should be balanced to it.

Resets and bring-up
===================

Both resets are asynchronous, active low, and must stay low for at least 8
``pclk`` cycles with both clocks running. They may be asserted and released
in any order. After ``rst_tp_n`` is released the macro waits for each
enabled link to show a quiet gap of 8 cycles and then a frame marker, so the
sources must restart all links together after the release. A typical
bring-up is:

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

Test
====

Full scan with 21 chains: 16 in the tiles, four ``clk_tp`` chains and one
``pclk`` chain at the top. ``scan_mode`` must be 1 for the whole test, which
bypasses both reset synchronizers and holds the SRAMs off, and ``scan_en``
selects shift. The SRAMs have no BIST connection (their BIST pins are tied
off), so memory test has to use the functional path through the links and
the read controller.
