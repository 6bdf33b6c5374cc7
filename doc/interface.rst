=====================
Ports and registers
=====================

Kermanshah-TPG is seen from outside through four interfaces: the links on
the west edge, the streams on the east edge, APB4 on the south edge, and
scan. This page gives what a verification engineer or an integrator needs
at each of them.

Top-level ports (``tpg_top``)
=============================

=====================  =====  =========  ===========================================
port                   dir    clock      meaning
=====================  =====  =========  ===========================================
``clk_tp``             in     \-         150 MHz processing clock
``rst_tp_n``           in     async      ``clk_tp`` domain reset, active low
``pclk``               in     \-         50 MHz APB clock
``presetn``            in     async      APB reset, active low
``link_data[383:0]``   in     clk_tp     link ``i`` at bits ``32i+31:32i``
``link_valid[11:0]``   in     clk_tp     word valid, one per link
``link_frame[11:0]``   in     clk_tp     frame marker (depth 0), one per link
``stream_data[191:0]`` out    clk_tp     stream ``s`` at bits ``32s+31:32s``
``stream_valid[5:0]``  out    clk_tp     word valid, one per stream
``stream_frame[5:0]``  out    clk_tp     word 0 of an output frame
``apb_psel``           in     pclk       APB4 select
``apb_penable``        in     pclk       APB4 enable (not used)
``apb_pwrite``         in     pclk       APB4 write
``apb_paddr[15:0]``    in     pclk       byte address
``apb_pwdata[31:0]``   in     pclk       write data
``apb_pstrb[3:0]``     in     pclk       write strobes
``apb_pprot[2:0]``     in     pclk       protection (ignored)
``apb_prdata[31:0]``   out    pclk       read data
``apb_pready``         out    pclk       transfer done
``apb_pslverr``        out    pclk       transfer error
``scan_en``            in     \-         shift enable, clock gate test enable
``scan_mode``          in     \-         bypasses reset synchronizers, SRAMs off
``scan_in[20:0]``      in     \-         chain inputs
``scan_out[20:0]``     out    \-         chain outputs
=====================  =====  =========  ===========================================

All inputs are sampled on the rising edge of their clock. In functional
mode ``scan_en`` and ``scan_mode`` are 0.

Links
-----

Each link word is registered as it enters. ``link_frame`` counts only with
``link_valid``. The alignment rules (common start, loss, skew) are in the
specification's Alignment section. Link words are ignored while ``rst_tp_n``
is low or its synchronizer has not yet released.

Streams
-------

The streams are outputs of registers. ``stream_valid`` is the same on all
six streams; ``stream_frame`` is high with word 0. Word layout: see the
specification's Stream words section. Each output frame comes as four
consecutive valid words, and frames follow each other without gaps at the
full link rate.

APB4
----

The slave answers every access after a handshake with ``clk_tp``.
``PREADY`` stays low for at least four and at most about fifteen ``pclk``
cycles of the access phase (the handshake round trip). There are no wait
states from the register side.

An access ends with ``PSLVERR`` high and does nothing when:

* the address is not in the map below, or ``paddr[1:0]`` is not 0,
* it writes a read-only register,
* it writes with ``pstrb`` other than ``4'b1111``,
* ``clk_tp`` logic is in reset (see the specification's Resets section).

An access refused for its address, direction or strobes takes the same
handshake as any other, so its wait states are those of a normal access.
Only an access refused because ``clk_tp`` is in reset ends at once, in its
first access cycle. An erroring read returns ``PRDATA`` of 0. ``pprot`` is ignored. The slave takes every access from its setup phase
and raises ``PREADY`` only in the access phase that follows, so it needs no
``penable``. Only one
access is ever open, so accesses to one register take effect in the order
in which they complete.

Register map
============

Addresses are byte addresses. Bits not listed read 0 and ignore writes.

Global registers
----------------

=========  ============  ====  =============================================  ==============
address    name          type  fields                                         reset
=========  ============  ====  =============================================  ==============
0x0000     ``ID``        RO    31:0 identification, 0x54504701                0x54504701
0x0004     ``CONTROL``   RW    11:0 ``LINK_ENABLE``; 16 ``RESYNC`` (write 1    0x00000FFF
                               starts a resync, reads 0)
0x0008     ``STATUS``    RO    11:0 ``STARTED``; 27:16 ``LOST``; 31           0x00000000
                               ``RUNNING`` (all enabled links started)
0x000C     ``DROPPED``   RO    15:0 frames dropped since the start,           0x00000000
                               saturating at 0xFFFF
0x0010     ``FINISH``    RW    3:0 ``PSHIFT``; 7:4 ``DSHIFT``; 15:8 ``FRAC``  0x00004022
0x0020     ``WINDOW0``   RW    8:0 ``LO``, 24:16 ``HI`` (signed)              0x00180000
0x0024     ``WINDOW1``   RW    as ``WINDOW0``                                 0x00180000
0x0028     ``WINDOW2``   RW    as ``WINDOW0``                                 0x00180000
0x002C     ``WINDOW3``   RW    as ``WINDOW0``                                 0x00180000
=========  ============  ====  =============================================  ==============

``WINDOWd`` is the prompt window of depth ``d``, default ``lo = 0`` and
``hi = 24`` (12 ns).

Channel constants
-----------------

Tower ``t`` (0 to 23), depth ``d`` (0 to 3) and word ``w`` (0 to 3) are at
``0x1000 + 0x40 t + 0x10 d + 4 w``. Addresses from 0x1600 to 0x1FFF and
all others not listed are unmapped.

====  =================  =============================================  ==============
w     name               fields                                         reset
====  =================  =============================================  ==============
0     ``PEDESTAL``       7:0, 15:8, 23:16, 31:24 pedestal of capacitor  0x04040404
                         ID 0, 1, 2, 3
1     ``GAIN``           9:0 gain Q2.8; 23:16 threshold code            0x00080100
2     ``SLEW_LO``        7:0 ``T[0]``, 15:8 ``T[1]``, 23:16 ``T[2]``,   0x00000000
                         31:24 ``T[3]``
3     ``SLEW_HI``        ``T[4]`` to ``T[7]`` alike                     0x00000000
====  =================  =============================================  ==============

Where requests meet
===================

* APB and the links never share a resource except the channel constants,
  which a write changes between samples. The outcome for the frames around
  a write is given in the specification's section on writes while traffic
  runs.
* ``CONTROL.RESYNC`` during traffic stops the streams in the cycle after
  the write reaches ``clk_tp``, before ``PREADY``, and starts the common
  start again. The frames inside the pipeline are not sent, and the frame
  on the ports at that moment is cut short (fewer than four words), so a
  receiver drops an output frame without its four words. The resync uses
  the ``LINK_ENABLE`` value written with it.
* ``DROPPED`` and ``STATUS`` are read as they stand when the read reaches
  ``clk_tp``. ``DROPPED`` and ``STATUS.LOST`` clear at a resync and reset.
* In one SRAM a write and a read never use one address in one cycle, by
  construction (specification, Alignment).

Tile ports (``tpg_tile``)
=========================

Each tile is a hardened partition with six lanes. All its ports are on
``clk_tp``.

========================  ====  ===============================================
port                      dir   meaning
========================  ====  ===============================================
``clk_tp``                in    clock
``rst_tp_n``              in    synchronized reset from the top
``scan_en``               in    shift enable, clock gate test enable
``scan_in[3:0]``          in    chain inputs
``scan_out[3:0]``         out   chain outputs
``in_valid``              in    a sample word for every lane this cycle
``in_depth[1:0]``         in    its depth
``in_sample[95:0]``       in    lane ``j`` sample at bits ``16j+15:16j``
``sum_valid``             out   sums of a finished frame stand this cycle
``sum_hit[5:0]``          out   frame-hit flag of each lane
``sum_prompt[95:0]``      out   lane ``j`` prompt sum at ``16j+15:16j``
``sum_late[95:0]``        out   late sums alike
``sum_deep[95:0]``        out   deep sums alike
``cfg_write``             in    write strobe, one cycle
``cfg_read``              in    read strobe, one cycle
``cfg_select``            in    the access is to this tile's constants
``cfg_addr[7:0]``         in    see below
``cfg_wdata[31:0]``       in    write data
``cfg_rdata[31:0]``       out   read data, two cycles after ``cfg_read``
========================  ====  ===============================================

``in_*`` go straight into L0 registers. ``sum_*`` are L7 register outputs
(through an AND with the flag for the sums). ``cfg_*`` inputs are
registered at the top and go into tile registers after one decode level.

Configuration address inside a tile: with ``cfg_addr[7]`` = 0 the access
is to lane ``cfg_addr[6:4]`` (0 to 5), depth ``cfg_addr[3:2]``, word
``cfg_addr[1:0]``, and is taken only with ``cfg_select``. With
``cfg_addr[7]`` = 1 it is window ``cfg_addr[1:0]``, written by every tile
whatever ``cfg_select`` says, and read from whichever tile is selected.
With ``cfg_addr[7]`` = 1, bits 6:2 are ignored. Lanes at or above the
tile's lane count ignore writes and read 0. Every tile loads ``cfg_rdata``
on every ``cfg_read`` (with 0 without ``cfg_select``) and holds it until the
next one, so the top sends ``cfg_read`` to all four tiles.
