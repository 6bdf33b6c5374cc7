=====================
Ports and registers
=====================

Kermanshah-TPG is seen from outside through four interfaces: the links on
the west edge, the streams on the east edge, APB4 on the south edge, and
scan. This page gives what a verification engineer or an integrator needs
at each of them.

Top-level ports (``tpg_top``)
=============================

======================  =====  =========  ===========================================
port                    dir    clock      meaning
======================  =====  =========  ===========================================
``clk_tp``              in     \-         150 MHz processing clock
``rst_tp_n``            in     async      ``clk_tp`` domain reset, active low
``pclk``                in     \-         50 MHz APB clock
``presetn``             in     async      APB reset, active low
``link_data[383:0]``    in     clk_tp     link ``i`` at bits ``32i+31:32i``
``link_valid[11:0]``    in     clk_tp     word valid, one per link
``link_frame[11:0]``    in     clk_tp     frame marker (depth 0), one per link
``stream_data[191:0]``  out    clk_tp     stream ``s`` at bits ``32s+31:32s``
``stream_valid[5:0]``   out    clk_tp     word valid, one per stream
``stream_frame[5:0]``   out    clk_tp     word 0 of an output frame
``apb_psel``            in     pclk       APB4 select
``apb_penable``         in     pclk       APB4 enable (not used)
``apb_pwrite``          in     pclk       APB4 write
``apb_paddr[15:0]``     in     pclk       byte address
``apb_pwdata[31:0]``    in     pclk       write data
``apb_pstrb[3:0]``      in     pclk       write strobes
``apb_pprot[2:0]``      in     pclk       protection (ignored)
``apb_prdata[31:0]``    out    pclk       read data
``apb_pready``          out    pclk       transfer done
``apb_pslverr``         out    pclk       transfer error
``scan_en``             in     \-         shift enable, clock gate test enable
``scan_mode``           in     \-         bypasses reset synchronizers, SRAMs off
``scan_in[20:0]``       in     \-         chain inputs
``scan_out[20:0]``      out    \-         chain outputs
======================  =====  =========  ===========================================

All inputs are sampled on the rising edge of their clock. In functional
mode ``scan_en`` and ``scan_mode`` are 0.

Links
-----

Each link word is compared with the top's copy of the thresholds as it
arrives and registered as it enters. Every sample that is not a hit goes on
as 0 (specification, Hit). ``link_frame`` counts only with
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

The slave answers every access after a handshake with ``clk_tp``, except
while ``clk_tp`` is in reset. It takes each access from its setup phase and
raises ``PREADY`` only in the access phase that follows, so it needs no
``penable``. Only one access is ever open, so accesses to one register
take effect in the order in which they complete.

An access ends with ``PSLVERR`` high and does nothing when:

* the address is not in the map below, or ``paddr[1:0]`` is not 0,
* it writes a read-only register,
* it writes with ``pstrb`` other than ``4'b1111``,
* ``clk_tp`` logic is in reset (see the specification's Resets section),
* it writes ``BIST_CONTROL`` while a memory test run is busy or while any
  link was taken at the last common start, lost or not (specification,
  Memory test, Rules),
* it writes ``CONTROL`` with ``RESYNC`` set while a memory test run is
  busy.

An erroring read returns ``PRDATA`` of 0. ``pprot`` is ignored, and so is
``pstrb`` on a read.

The wait states of an access are the cycles of its access phase
(``penable`` high) in which ``PREADY`` is low. The access phase has one
more cycle, in which ``PREADY`` is high and the transfer completes, so an
access with four wait states takes six ``pclk`` cycles with its setup
phase. Each kind of access has a fixed number:

===================================================================  ===========
access                                                               wait states
===================================================================  ===========
read of ``ID``, ``CONTROL``, ``STATUS``, ``DROPPED`` or ``FINISH``   4
write of ``CONTROL`` or ``FINISH``                                   4
read of a channel constant or ``WINDOWd``                            5
write of a channel constant or ``WINDOWd``                           4
read of ``BIST_CONTROL``, ``BIST_STATUS``, ``BIST_FAIL_BITS`` or     5
``BIST_FAIL_WORD``
write of ``BIST_CONTROL`` (start), accepted or refused               4
write of ``CONTROL`` with ``RESYNC`` refused during a run            4
refused for its address, direction or strobes                        4
any access while ``clk_tp`` is in reset                              0
===================================================================  ===========

The windows are kept in the tiles, so they behave as channel constants
here. The memory test registers are kept in the BIST controller beside the
SRAM column and are read over the configuration bus as a tile's are, so
their reads have the tile read's figure; a start write, and a write that
the ``clk_tp`` side refuses, are answered as a global write. The figures hold for an access whose setup phase comes two or more
idle cycles after the ``PREADY`` cycle of the access before it. After each
access the slave waits until it has seen the acknowledge fall again, so an
access whose setup phase follows the ``PREADY`` cycle directly has two wait
states more than its figure, and one with a single idle cycle in between
has one more. This holds whatever the kind of the access before, except
that an access refused in reset opens no handshake and leaves nothing to
wait for.

The figures follow from the handshake. The slave raises its request at the
end of the first access cycle. The request passes two ``clk_tp`` flops,
and the ``clk_tp`` side acknowledges one cycle later. A tile read acknowledges
three ``clk_tp`` cycles later still, because it waits for the tile's read
data (Tile ports, Configuration bus). The acknowledge passes two ``pclk``
flops, and ``PREADY`` is registered. At the design clocks (``pclk`` 20 ns,
``clk_tp`` 6.666 ns) three ``clk_tp`` cycles take 19.998 ns, so the
acknowledge always rises within the ``pclk`` cycle after the request, or
within the one after that for a tile read, whatever the phase between the
clocks. In a simulation of the RTL at these clocks every access therefore
has exactly its figure at any phase, and a testbench can check each
access against its kind. In silicon, or in a simulation with delays, a
synchronizer flop that samples its input as it changes may resolve either
way, and each handshake can then take one ``pclk`` cycle more. An access
can then have one wait state more than its figure, or two when it also
waits for the acknowledge of the access before it to fall, but never fewer.

The slave sees ``rst_tp_n`` through a synchronizer. An access whose setup
phase begins at the second ``pclk`` rising edge after ``rst_tp_n`` falls
or later, up to the third rising edge after it rises, is refused at once,
with ``PREADY`` and ``PSLVERR`` high in its first access cycle. An access
whose setup phase begins at the first edge after the fall is refused after
one wait state. From the fifth rising edge after the release, accesses are
served as the table gives, and at the fourth it depends on the phase of
``clk_tp``. An access that is open when the slave sees the reset ends
either normally or with ``PSLVERR``, in both cases within its figure.

After ``presetn`` rises, with ``clk_tp`` running and out of reset, an
access whose setup phase begins at the sixth ``pclk`` rising edge or later
has its figure. One that begins at the k-th edge, for k from 1 to 5, has
6 - k wait states more. This rule also holds when ``rst_tp_n`` rises
together with ``presetn``: such accesses are served, not refused. An
access whose setup phase begins at the k-th edge, for k from 1 to 5, while
``rst_tp_n`` is still low is refused after 5 - k wait states, or served
with the figure above when the ``clk_tp`` reset synchronizer releases
before the fourth edge (specification, Resets). That is always so when
``rst_tp_n`` rises within two ``pclk`` cycles after ``presetn``, and never
when it rises ten ``clk_tp`` cycles or more after it.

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
0x0008     ``STATUS``    RO    11:0 ``STARTED`` (the link started at the      0x00000000
                               last common start; it stays set when the
                               link is lost); 27:16 ``LOST``; 31
                               ``RUNNING`` (every enabled link that is not
                               lost has started, and at least one is not
                               lost)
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

Memory test registers
---------------------

The memory test (specification, Memory test) has four registers. Their
bits clear at ``rst_tp_n`` and are not changed by ``presetn``.

=========  ===================  ====  ========================================  ==========
address    name                 type  fields                                    reset
=========  ===================  ====  ========================================  ==========
0x0040     ``BIST_CONTROL``     RW    0 ``CHECK``; 1 ``CHECK_ALL_SRAMS``;       0x00000000
                                      2 ``CHECK_ALL_ADDRESSES``; 7:4
                                      ``CHECK_SRAM``; 15:8 ``CHECK_ADDRESS``;
                                      24 ``CHECK_SOLID``; 25
                                      ``CHECK_CHECKER``; 30:28
                                      ``CHECK_ELEMENT``
0x0044     ``BIST_STATUS``      RO    0 ``BUSY``; 1 ``DONE``; 2 ``FAIL``        0x00000000
                                      (a fail is recorded); 15:4
                                      ``SRAM_FAIL`` (bit 4 + s for SRAM s);
                                      19:16 ``FIRST_SRAM``; 22:20
                                      ``FIRST_ELEMENT``; 23
                                      ``FIRST_BACKGROUND``; 31:24
                                      ``FIRST_ADDRESS``
0x0048     ``BIST_FAIL_BITS``   RO    31:0 failing bits of the first fail       0x00000000
                                      (the OR over every SRAM that fails in
                                      that read)
0x004C     ``BIST_FAIL_WORD``   RO    31:0 word read at the first fail          0x00000000
=========  ===================  ====  ========================================  ==========

A write of ``BIST_CONTROL`` starts a run with the self-check settings that
it writes, and is refused as the APB section gives; an accepted write
stores the settings and a refused one leaves them. ``BIST_CONTROL`` reads
back the settings of the last accepted start. ``SRAM s`` is the SRAM of
link ``s`` (``u_align.g_link[s]``). The record fields and the two words
read 0 until ``FAIL`` is set. ``BIST_FAIL_WORD`` is computed when it is
read, from the failing bits, the recorded SRAM, address, element and
background and the settings in ``BIST_CONTROL``.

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
  construction (specification, Alignment), and neither does a memory test
  run, which issues one operation a cycle.
* A memory test start against link traffic: while any link was taken at
  the last common start, lost or not, the start is refused with ``PSLVERR`` and the
  traffic is not disturbed. To test, write ``CONTROL`` with
  ``LINK_ENABLE`` 0 and ``RESYNC`` 1 (which stops the streams as any
  resync does), then start.
* A resync during a run is refused with ``PSLVERR``, and so is a second
  start. The ``clk_tp`` side decides from ``BUSY`` in the cycle in which it
  takes the access, so one taken at or after the edge at which ``BUSY``
  falls is served. A ``CONTROL`` write without ``RESYNC`` during a run stores
  ``LINK_ENABLE`` for the next resync and is not refused.
* After a run, traffic resumes with a ``CONTROL`` write of ``LINK_ENABLE``
  and ``RESYNC`` 1; the outputs from that common start are exact at any
  lead.
* Reads of the memory test registers during a run are served, and show
  the run as it stands when the read reaches the controller.

Tile ports (``tpg_tile``)
=========================

Each tile is a hardened partition with six lanes, one tower to a lane, and
is delivered with its own views, so it can be driven and checked alone.
All its ports are on ``clk_tp``. Every input is sampled on the rising edge,
and every output comes from a register (the sums through an AND with the
lane's frame-hit flag), so each port is a one-cycle path to or from a
register of the top. Below, cycle m is the ``clk_tp`` cycle in which a
value is on the pins, sampled by the rising edge that ends it.

========================  ====  ======  =====  ================================================
port                      dir   top ns  reset  meaning
========================  ====  ======  =====  ================================================
``clk_tp``                in    \-      \-     clock, 150 MHz
``rst_tp_n``              in    3.0     \-     reset, active low, asserted asynchronously,
                                               released on ``clk_tp``
``scan_en``               in    \-      \-     shift enable, clock gate test enable
``scan_in[3:0]``          in    \-      \-     chain inputs
``scan_out[3:0]``         out   \-      \-     chain outputs
``in_valid``              in    2.5     \-     a sample word for every lane this cycle
``in_depth[1:0]``         in    2.5     \-     its depth
``in_sample[95:0]``       in    2.5     \-     lane ``j`` sample at bits ``16j+15:16j``
``sum_valid``             out   3.5     0      sums of a finished frame stand this cycle
``sum_hit[5:0]``          out   3.5     0      frame-hit flag of each lane
``sum_prompt[95:0]``      out   3.5     0      lane ``j`` prompt sum at ``16j+15:16j``
``sum_late[95:0]``        out   3.5     0      late sums alike
``sum_deep[95:0]``        out   3.5     0      deep sums alike
``cfg_write``             in    3.5     \-     write strobe
``cfg_read``              in    3.5     \-     read strobe
``cfg_select``            in    3.5     \-     the access is to this tile's constants
``cfg_addr[7:0]``         in    3.5     \-     address, see Configuration bus
``cfg_wdata[31:0]``       in    3.5     \-     write data
``cfg_rdata[31:0]``       out   3.5     0      read data
========================  ====  ======  =====  ================================================

The widths are those of the block's six lanes. The parameter
``LANES_PER_TILE`` (3 to 6) sets the lane count, and with it ``sum_hit`` is
``LANES_PER_TILE`` bits wide, and ``in_sample`` and the three sums are
16 x ``LANES_PER_TILE`` bits wide.

The column "top ns" is the top's share of the cycle, as the tile's
constraints set it. For an input it is the latest arrival at the pin after
the clock edge, and for an output the time that the top needs after the
pin. ``in_*`` go straight into the L0 registers, and through the threshold
compare into the L0 clock gates and the first hit tags. The ``cfg_*``
inputs go into tile registers after one decode level.

Samples and sums
----------------

A word is taken in every cycle with ``in_valid`` high. ``in_depth`` gives
its depth and ``in_sample`` the 16-bit sample of each lane (specification,
Samples and links). With ``in_valid`` low, ``in_depth`` and ``in_sample``
are ignored. The top sends a frame as four words of depths 0, 1, 2 and 3
in consecutive cycles, with frames back to back or apart. The tile itself
needs no spacing. Any number of cycles with ``in_valid`` low may come
between words, and the result does not change.

For every valid word of depth 3 in cycle m, ``sum_valid`` is high in cycle
m + 8, for that one cycle. In that cycle ``sum_hit[j]`` and the three sums
of lane ``j`` are those of the specification (Lane arithmetic, from Hit to
Tower sums) over every valid word from the latest valid word of depth 0,
at or before cycle m, up to and including the word in cycle m. Each word
is processed with the constants of its own depth in that lane and the
window of that depth. For a normal frame these are its four words. The
same rule settles the other cases:

* A word of depth 0 starts new sums. An unfinished frame gives no
  ``sum_valid``, and its hits are dropped.
* Depths out of order or repeated each count with their own depth, so a
  depth 2 sent twice is summed twice, and ``sum_deep`` takes the prompt
  hits of every word of depth 2 or 3.
* Words after a depth 3 and before the next depth 0 add to the sums, and
  the next depth 3 reports them together with the earlier ones.
* Words after a reset and before the first depth 0 count as if a depth 0
  had come just before them.
* ``sum_hit[j]`` is 1 when any of these words was a hit in lane ``j``.
  When it is 0, the three sums are 0.

Outside the ``sum_valid`` cycles, ``sum_hit`` and the sums show the sums
that are being built up and carry no result. ``sum_valid`` is high in
consecutive cycles when depth-3 words come in consecutive cycles. The
eight cycles are the stages L0 to L7 (specification, Lane pipeline).

Configuration bus
-----------------

A write is one cycle with ``cfg_write`` high and a read one cycle with
``cfg_read`` high. The tile samples ``cfg_select``, ``cfg_addr`` and
``cfg_wdata`` only in such a cycle and ignores them in every other. Writes
and reads may come in every cycle, back to back. A write and a read in the
same cycle both take place.

===============  ==============  ========================  =============================  =====================
``cfg_addr[7]``  ``cfg_select``  bits 6:4                  write changes                  read returns
===============  ==============  ========================  =============================  =====================
0                1               0 to                      word ``cfg_addr[1:0]`` of      that word
                                 ``LANES_PER_TILE`` - 1    depth ``cfg_addr[3:2]`` in
                                                           lane ``cfg_addr[6:4]``
0                1               ``LANES_PER_TILE`` to 7   nothing                        0
0                0               any                       nothing                        0
1                1               any                       ``WINDOWd``, with              ``WINDOWd``
                                                           d = ``cfg_addr[1:0]``
1                0               any                       ``WINDOWd``, with              0
                                                           d = ``cfg_addr[1:0]``
===============  ==============  ========================  =============================  =====================

With ``cfg_addr[7]`` = 1, bits 6:2 are ignored by writes and reads alike.
Words 0 to 3 of a depth are ``PEDESTAL``, ``GAIN``, ``SLEW_LO`` and
``SLEW_HI`` of the register map (Channel constants), and a window word is
laid out as ``WINDOW0`` (Global registers). Bits that the register map does
not list are dropped by a write and read as 0. A write changes the one word
that the table names and nothing else. A window write therefore changes no
channel constant of any lane, whatever bits 6:2 and ``cfg_select`` hold,
and a lane write changes no window.

For a read in cycle m, ``cfg_rdata`` carries the answer from cycle m + 2
and holds it until the answer to the next read replaces it. The answer is
the word after every write up to and including cycle m, so a write in the
same cycle as the read is seen, and a write in cycle m + 1 is not. Reads in
consecutive cycles give their answers in consecutive cycles, one cycle
each. Every tile loads ``cfg_rdata`` on every read, with 0 when
``cfg_select`` is low, so the top sends ``cfg_read`` to all four tiles and
ORs their read data.

The top raises ``cfg_select`` at one tile for a channel constant and at
tile 0 for a window, and sends a window with bits 6:2 at 0. A window write
therefore reaches all four tiles, and a window read comes from tile 0.

Writes during traffic
---------------------

A write in cycle n changes its word at the end of cycle n. Each sample
uses a constant at the lane stage that needs it, so a sample on the pins
in cycle m uses the new value when m is at least n plus the offset below,
and the old value otherwise. The top's copy of the threshold is loaded
with the configuration bus register, at the end of cycle n - 1, and judges
a word on the west ports in cycle p, so its offset counts p instead of m.
A word reaches the tile pins in cycle p + 4 at the earliest (the latest
link), later by the lead of a leading link.

========================================  ==============  ======
word                                      cycle counted   offset
========================================  ==============  ======
``GAIN`` threshold, top's copy            p, west ports   0
``GAIN`` threshold, bits 23:16            m, tile pins    +1
``PEDESTAL``                              m, tile pins    -1
``GAIN`` gain, bits 9:0                   m, tile pins    -2
``SLEW_LO``, ``SLEW_HI``                  m, tile pins    -3
``WINDOWd``                               m, tile pins    -5
========================================  ==============  ======

For the tile's own constants, a frame whose depth-0 word is in cycle n + 1
or later uses only new values, and one whose depth-3 word is in cycle
n - 6 or earlier (``sum_valid`` in cycle n + 2 or earlier) uses only old
ones. At the top a lowered threshold also needs every word of the frame to
have arrived on the west ports in cycle n or later, since a word that
arrived earlier was judged against the old value (specification, Writes
while traffic runs). The frames in
between can mix old and new values word by word. For example, after a
``GAIN`` write in cycle n, a sample of that depth in cycle n - 1 is judged
against the old threshold but scaled with the new gain.

Reset and scan
--------------

``rst_tp_n`` is asserted asynchronously and must be released on
``clk_tp``, as the top's synchronizer does. From the moment it falls,
without a clock edge, every output is at the reset value of the port
table, every channel constant and window holds the reset value of its
register in the register map, and the words inside the lanes are dropped.
The tile takes words and strobes again from the first rising edge with
``rst_tp_n`` high. In simulation, drive ``rst_tp_n`` high first and then
low. The constants, the windows and ``cfg_rdata`` are flops behind clock
gates that only the falling edge resets, so a reset held low from time
zero leaves them unknown.

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. In the RTL
``scan_out`` is 0. In the delivered netlist each ``scan_out`` is the last
flop of its chain, which follows the functional state and has no
functional meaning, so functional checks leave it out. While ``scan_en`` is
high, every clock gate is open and every flop loads in every cycle. In the
RTL every channel constant and window then takes ``cfg_wdata``, and in the
netlist the chains shift. After any cycle with ``scan_en`` high, reset the
tile or write its configuration again.

Checking against the model
--------------------------

The reference model (``model/tpg_model_pkg.sv``) treats lane ``j`` of a
tile alone as tower ``j`` (channels ``4j`` to ``4j+3``), and lane ``j`` of
tile ``t`` in the top as tower ``6t + j``. A testbench can keep the tile's
configuration in a ``config_t``:

* ``default_config()`` after each reset,
* for each write, ``register_write()`` with the address of the matching
  register, ``channel_address(j, d, w)`` for a lane word and
  ``ADDR_WINDOW0 + 4d`` for a window (it drops the unlisted bits as the
  tile does),
* for each read, ``register_value()`` at the same address, or 0 where the
  address table above gives 0.

For a frame of depths 0 to 3 in order, ``tower_sums(samples, cfg, j)``
returns lane ``j``'s ``sum_hit`` and sums as a ``tower_sums_t``. For other
word sequences, ``process_sample(sample, cfg.channel[4j + d],
cfg.window[d])`` gives each word's hit, prompt flag and energy, and
``add_saturate()`` adds the energies as the lane does.
