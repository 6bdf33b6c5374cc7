==========================
Physical plan and clocking
==========================

Kermanshah-TPG is built as two levels. ``tpg_tile`` is a hardened partition
of six lanes and is placed four times (``u_tile_0`` to ``u_tile_3``).
``tpg_top`` holds the link inputs, the twelve SRAMs, the read controller,
the configuration path, tower finishing and the streams, and places the four
tiles as macros. This page gives the floorplan, the power grid and the
clocking, with the sizes derived from the trial synthesis.

Clocks and modes
================

==========  ===========  ===========  ===========  ===============================
clock       func         capture      shift        contents
==========  ===========  ===========  ===========  ===============================
``clk_tp``  6.666 ns     6.666 ns     40 ns        everything but the APB slave
``pclk``    20 ns        20 ns        40 ns        APB slave and the pclk half of
                                                   the configuration handshake
==========  ===========  ===========  ===========  ===============================

The two clocks are asynchronous. In ``shift`` mode ``scan_en`` and
``scan_mode`` are 1, in ``func`` both are 0, and in ``capture`` (top only,
section "Memory test and capture mode") ``scan_mode`` is 1 and ``scan_en``
0. Setup uncertainty is 3% of the
period and hold uncertainty 50 ps in every mode. Timing is signed off at the
kit's slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5%
OCV.

Each clock enters on the south edge. A trunk along the south margin feeds
two vertical spines, one in the channel between the SRAM column and the
tiles, and one in the east strip. The tile clock pins sit at the middle of
each tile's west edge, on the first spine. The top's tree is balanced to the
tiles' insertion delay from their timing views. The routed wires delay the
top's branches more than their estimate at the tree stage, so the top's
ECO stage, on the extracted wires, buffers each tile's clock pin until the
tile's registers sit midway between the latest top register that launches
into the tile and the earliest that captures from it, 0.05 ns later for
what the fill adds to the top's late branches; pairs across a tile's edge
then stay within 0.3 ns of skew (``make clock-spread``). The SRAM clock pins are
clocked early against their read data registers, because the SRAM's
slow-corner clock-to-output (5.32 ns) leaves little of the period.
The tree builder delays branches with its smallest buffers; after the
tree, any ``sg13g2_buf_1`` or ``sg13g2_buf_2`` of the top's tree whose
estimated slew is over 0.25 ns is made ``sg13g2_buf_8``. In release 1.6
one ``sg13g2_buf_1`` drove 0.17 pF of trunk at 1.04 ns of routed slew and
put a link's write count registers 1.3 ns late against their captures.
The top's ECO stage also puts a buffer half way along the wire to any
register clock pin over 0.2 ns of slew at the slow corner, since the tree
builder left the spare flop in pair 2's channel 570 um from its leaf, at
153 ps at the typical corner against the sign-off's 150 ps.

Each lane of a tile has a lane clock gate between the tile's tree and the
part of the lane that runs on hits, the hit tags t1 to t6 and the gates of
stages L1 to L7 (specification, Lane pipeline). Its enable is any of the
hit tags t0 to t6, all of them registers. At idle (pedestal noise, no
sample above threshold) the tiles' trees then end at 24 lane gates and 24
L0 gates (six of each a tile), the constants' gates and the few ungated tag
and flag registers. L0's gate and t0 stay on the tile's tree, because the
gate's enable and t0's input are the hit decoded at the sample pins. That path is the one the L0
gate had before with ``in_valid`` alone, now with one 8-bit compare against
each of the four thresholds and the depth select behind it. The input delay
is 2.5 ns, and the L0 gate is clocked ahead of its registers, so the
enable has about 3.3 ns at the slow corner against about 1 ns of logic.
The stage registers now sit two gates deep, so the tile's tree places its
buffers up to 800 um apart (500 um before), which keeps the tile's insertion
delay at 1.62 to 1.73 ns. At 500 um it grew to 1.95 to 2.05 ns, the top's
tree, balanced to it, put every top register 0.5 ns later, and the top
missed setup on the SRAM inputs and the reset recovery into the link strip.

Two things cross between the clocks: the configuration handshake
(request, acknowledge, held address and data, held read data) and the
``clk_tp`` reset state, which the APB slave sees through a synchronizer.
``presetn`` never reaches ``clk_tp`` logic. All are listed in the sign-off
configuration.

The SRAM's fast timing view is characterized at 1.32 V and -55 C, the
standard cells' at 1.32 V and -40 C. The fast corner uses both as they are,
so SRAM hold at the fast corner is timed 15 C colder than the cells.

Size
====

``LANES_PER_TILE`` stays at 6, its largest value, which comes nearest the
planned 135,000 cells. The trial synthesis (record in ``runs/``) gave 20,521
cells for a tile and 27,933 for the top's own logic, 110,017 for the whole
block with four tiles, so the planned size is corrected to those figures and
the function is kept as it is. The lanes need fewer cells than first
estimated because each constant is muxed at the stage that uses it, with no
copies in the pipeline. The ``cells`` ceilings of the sign-off limits
(54,000 and 56,000) are unchanged.

Floorplan
=========

Sizes follow the final-area rule: synthesis area, plus 15 um2 a flop for the
scan swap, plus the growth from the clock tree and repair (first taken as
15 to 20%, then measured: 9% in the tile, 17.5% at the top), at 70% utilization
for a tile and 62% for the top's own cells and SRAMs over the area outside
the tiles. The figures come from the trial synthesis record in ``runs/``.

The SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) measures 702.83 x 136.97 um by
its LEF, 0.096 mm2, so the twelve take 1.155 mm2.

::

   west                                                                      east
   +-------------------------------------------------------------------------+
   |l | SRAM 0  (R0)   |s | tile 0 (links 0-2)                   | east       |
   |i | pair channel   |p |                                      | strip      |
   |n | SRAM 1  (MX)   |i | - - - - - - - - - - - - - - - - - - -| tower      |
   |k | ...            |n | tile 1 (links 3-5)                   | finish     |
   |s |                |e | - - - - - - - - - - - - - - - - - - -| streams    |
   |  | SRAM 10, 11    |  | tile 2, tile 3                       | APB        |
   +---------- south: clk_tp, resets, APB, scan -----------------------------+

The SRAMs stand in six facing pairs, 110 um in from the west edge: SRAM 2p
in R0 above SRAM 2p+1 in MX, so that both pin rows (all on the macro's long
bottom edge) face one shared channel of 45.4 um. Link 2p's pins take 100 um
of the west edge above the middle of that channel and link 2p+1's the
100 um below it, and the strip between the pins and the SRAMs gives their
wires room to turn into the channel. Each read data register sits in the
channel under its DOUT pin, so the 384-bit west bus never crosses the die.
The clock gates of the links' input, holding and write registers and of
the read controller are held in the strip. A spine of 100 um between the
SRAM column and the tiles carries the read address broadcast and the clock
trunk. The four tiles stack north to south with channels of three rows
(11.34 um), each beside the three SRAMs that it reads. The east strip holds
tower finishing, the stream registers with their pins beside the tiles that
feed them, and the APB slave and handshake near the south edge.

The strip is fenced in six sections, one beside each pair, with their
boundaries on the rows nearest the gaps between pairs, and a link's strip
cells (its threshold copy and gates, arrival count, registered hits, input
gates, the compares and its port buffers) stay in its pair's section. The
read controller's gates stand in the section at the middle of the strip.
Under one fence for the whole strip the placer drew the threshold clock
gates of the northern links to the mouth of pair 2's channel, up to 560 um
from their registers, and that mouth did not route (records "Release 1.6"
and "Release 1.7").

The strip's east edge beside each pair channel is where the channel's
wires turn into the strip. A partial placement blockage of 60 um by the
channel's height (plus 10 um each way) holds the strip there to half
density, stopping 2.5 um short of the read data registers that are fixed
across the strip's edge.

Outline
-------

The die area was fixed at RTL freeze at 5,704,827 um2, from the 70% and
62% utilization rules and the measured areas. Within that area the outline
is drawn about 1.5:1, which sets a die near 2,925 x 1,950 um and a core of
about 510 rows (1,927.8 um) with three rows of margin at each end.

The tile netlist has 20,521 cells (374,204 um2, 4,468 flops); with 15 um2 a
flop for scan and 9% for tree, repair and diodes it needs 677,372 um2 of core
at 71%. Four tiles and three channels of three rows fit 510 rows when each
tile is 125 rows tall, so the tile core is 123 rows (464.94 um) by 3,036
sites (1,457.28 um), a die of 1,465.92 x 472.5 um. The tile's lane slots
shrink with its height to 57.5 um, which still holds the 49 east pins of
a lane on Metal3 at fewer than one in two tracks.

The SRAM column has to fit the same 510 rows. A pair is two SRAMs of
136.97 um and its channel, and the gap to the next pair is the smallest one
of at least 1.9 um that puts the pair pitch on the row grid. The SRAMs'
NWell reaches their edge, and 1.9 um keeps the kit's 1.8 um between NWells
of different nets::

    pair pitch  ceil((2 x 136.97 + 45.4 + 1.9) / 3.78) rows = 85 rows = 321.30 um, gap 1.96 um
    column      6 x 321.30 - 1.96 = 1,925.84 um = 510 rows (1,927.80 um)
    tile stack  4 x 472.5 + 3 x 11.34 = 1,924.02 um
    die height  1,927.80 + 2 x 3 rows x 3.78 = 1,950.48 um

A pair channel must hold the read data registers under B_DOUT (64 of them,
at about 60 um2 each after the scan swap) and the tie cells of the tied
pins, and its wires: the write data, address and enables of both SRAMs
coming in from the west (about 80) and the read data going out east (64).
Bit-sliced pins keep the sum at any cut near 100 tracks. A 45 um channel
has about 100 Metal3 and 100 Metal5 tracks, which holds that with Metal5
over the SRAMs to spare, but the hold cells at the SRAM inputs need room
there too. At 43.5 um the channels routed with the frozen RTL but not
reliably once the RTL changed (record "Top: outline at 1.5:1"), and the
1.9 um gap gives the channel 45.4 um.
The link input and holding registers need not sit in the channel. The
placer puts a little under half of them there and the rest in the spine,
beside the read controller that their write decision waits for.

The width is what is left of the frozen area at this height: 6,041 sites
(2,899.68 um of core), a die of 2,919.84 x 1,950.48 um, 5,695,073 um2,
aspect 1.497. The own cells and the SRAMs at their final area fill 63.5% of
the core outside the tiles by the outline rule, above the 62% floor, and
66.5% since the threshold copies came in (Zero suppression at arrival). The
east strip is 521 um wide.

The record "Top: outline at 1.5:1" gives the attempts at global route that
led here.

Latency after a loss
====================

A link that leads the latest link by 255 or 256 cycles keeps one or two
words in its holding register for good, since one word arrives and one is
written in every cycle. When the late link is lost and the leading link
becomes the latest remaining one, each held word delays every later read by
a cycle. The read controller also used to resume reading up to two words
behind that link after the drops. Together they gave word 3 in cycle 25
against the bound of 24 (bench ``test=lead``).

Three ways were weighed at the top. The first was built and laid out, the
third is the one kept.

=======================  ===============================  ===================================  ========================
way                      area                             timing and layout at the top         power
=======================  ===============================  ===================================  ========================
port-B drain: the held   +1,627 cells (29,270 to          its 32 data and 8 address wires      none in normal
words written through    30,897), +3.2% of own-cell area  into every SRAM's port B crowd the   operation
port B in the cycle                                       43.5 um pair channels: 13,453
after a drop                                              tracks over the adjusted capacity
                                                          at global route against 3,680,
                                                          -1.53 ns there, and 1,818 router
                                                          violations when detailed routing
                                                          was stopped
read bypass from the     a 32-bit 3:1 mux and an          the mux sits on B_DOUT to            the mux switches with
holding register         address compare in every link    ``read_word``, where the SRAM's      every read
                                                          clock-to-output leaves 0.94 ns of
                                                          the period; not built
wait and drop in the     +106 cells (29,376), 2,133 um2   two twelve-link terms beside the     a few gates
read controller (kept)                                    drop decision; the SRAM side and
                                                          the channels are unchanged
=======================  ===============================  ===================================  ========================

The kept way removes the two words of lag that the read position could
keep after the drops (specification, Loss of the latest link): at a frame
boundary the controller waits while the latest remaining link is part way
into the frame, drops it once it is complete, and resumes in step. Each
link reports whether the word it writes in this cycle is the next one to be
read (``in_step``), from the same unread count as the drop decision. The
held words still cost one cycle each, so word 3 leaves in cycle 22 or 23
when the leading link holds one or two words (a lead of 255 or 256, or of
254 or 255 after a lag loss at the start), and in cycle 21 after every
other loss. Cell counts
are from ``make synth`` of each RTL.

Zero suppression at arrival
===========================

Measured with the activity of every net simulated (record "Release 1.3"),
idle drew 33.1 mW of 151.3 mW at full load, 21.9% against the 16% limit.
Pedestal noise moves every bit of every link word in every cycle, and the
word went through the link input register, the SRAM, the read data register
and across the die to the lanes, where the threshold compare finally
dropped it. Those units drew 25.3 mW at idle. The top therefore decides
hits where the words arrive and passes every sample that is not a hit on
as 0 (specification, Hit). Deciding after the read data register instead
would keep every sample's threshold consistent at any skew, but it saves
only the tile inputs, L0 and the hit tags (about 5 mW) and needs a pipeline
stage, which puts word 3 at the bound of 24 cycles after a loss at a lead
of 256.

Each link has, in the west strip beside its input register:

* its part of the threshold copy, the eight thresholds of its two towers
  (64 flops), behind one link clock gate opened by a threshold write to
  that link and one gate per channel behind it, so that the copy's clock
  stops at twelve gates at idle;
* a 2-bit arrival depth count (specification, Alignment) whose value
  selects, for each of the two samples of the word now on the ports, the
  threshold of its channel out of its tower's four;
* two 8-bit compares, one per sample, whose results gate the input
  register's two halves and are registered beside them: a half loads only
  a hit, and its registered hit masks it to 0 on the way to the holding
  registers and the SRAM, so at idle the halves keep their last hit, their
  clocks stop and zeros go on. The marker bit has a plain flop.

The zeroing sits behind the input register rather than before it. In front
of it, the compare, the zeroing and a wire of up to 1 mm to the registers in
the pair channels stood on the port path, and with the delay cells that
hold at the ports needs, global route missed setup by 0.44 ns. Held in the
strip instead, the registers sent their outputs along the pair channels,
which then overflowed (record "Release 1.4"). The holding registers keep
their gates and load only when their new half or their held half is
nonzero, decided from registers. The read data
register stays gated by valid alone: a nonzero decode of the SRAM output
would add about 0.3 ns to a path with 0.54 ns of slack, behind a gate that
is clocked about 0.7 ns ahead of its registers. At idle it still takes
its clock and loads zeros.

The copy is loaded at the edge that loads the configuration bus register,
from the held write data and address, so it takes the same pclk-to-clk_tp
crossing as that register (Clocks and modes). Its write strobe starts in
the configuration block in the east strip and crosses the die in one
``clk_tp`` cycle to the link gates' enables, about 3 mm of buffered wire.

Timing at the slow corner. The links' input delay is 2.7 ns with 0.2 ns of
setup uncertainty, which leaves about 3.7 ns from the port to an input
register's D pin. The depth count is a register, so the threshold mux
settles about 1 ns into the cycle, before the sample does, and only the
8-bit compare stands between the port buffer and the registered hit and
the half gates' enables, about 1.2 ns, and the gate's lead of about 0.7 ns
leaves about 1.5 ns. The copies, the arrival counts, the registered hits,
the compares and the half gates are held in the strip, since placed freely
the copies spread over the whole die and their outputs crossed back to the
ports (record "Release 1.4"). The input registers stay in the pair channels
and the spine, as before, so the port's data path is unchanged, and only
the gated clocks and the hits cross to them. If the enables missed, the
halves would fall back to the valid gate, with the mask still passing
zeros, and lose only the clock saving.

Port diodes. Every gate on an input port's net is padded by a diode's
width from placement on and locked once its diode is placed beside it
(record "Top: port diodes beside their gates"). The port net still ends at one input buffer
per bit, and the compares and gates sit behind it, so the padding and the
diodes are unchanged. The strip is 110 um wide (about 0.21 mm2). The
change adds 792 flops (the copies and the arrival counts), 132 gates and
the muxes, compares and ANDs, 62,661 um2 of synthesis area (``make
synth``), about 87,000 um2 after the scan swap and the growth from tree and
repair by the outline rule. At sign-off the top's cells grew from 705,965
to 807,524 um2, which takes the own cells and SRAMs from 66.0% to 69.6% of
the core outside the tiles, above the 62% floor, with the die unchanged.

Expected saving at idle. The record "Release 1.3" splits the 25.3 mW of
the raw-word units at idle, typical corner, as follows: link receive and
SRAM write 16.96 mW (data flops 7.78, their clock leaves 3.66, hold and
repair buffers 2.69, the rest clock tree, gates and control), the SRAMs'
pins and clocks 2.94 mW, tile inputs 0.90 mW, lane L0 3.37 mW and hit tags
1.08 mW. Of these the data toggles (about 6 mW in the input, holding and
read data flops, 2.7 mW of buffers, 1.9 mW at the SRAM pins and the tile
inputs, and about 3 mW in L0 and the tags) stop with the zeros, and the
input halves' leaves (about 1.5 mW) with their gates. The SRAMs' own
accesses, one write and one read a cycle, stay, and they are counted apart.
The new compares, muxes and ANDs switch with the noise, which we put at
about 1 mW. The estimate is idle near 19 mW, about 13% of full load, and
it rests on the simulated activity of release 1.3's netlists. The routed
layout measured 23.1 mW, 14.9%: the new gates and counts and their clock
tree added about 1.9 mW at idle (record "Release 1.4").

The change adds no pipeline stage, so the latency stays at 21 cycles, and
at 22 or 23 after a loss when the leading link holds one or two words (a
lead of 255 or 256, or of 254 or 255 after a lag loss at the start). At full load its cost
is the copies' gates and the compares and muxes, which switch with the
arriving words.

Memory test and capture mode
============================

Release 1.5 adds a memory BIST (specification, Memory test) and times the
capture mode. The tile does not change: it has no ``scan_mode`` input, so
its ``func`` mode stands for its capture, and its sign-off limits keep the
modes ``func`` and ``shift``. The top's limits gain ``capture``.

Controller and collars. The controller (``tpg_bist_ctrl``, in
``u_align``) holds the March sequence, the registers of the memory test,
the fail flags and the first-fail record. It sits in the west link strip
at the middle of the SRAM column, between pairs 2 and 3, so that no collar
is more than about 1 mm away. Each link's collar (``tpg_bist_collar``, in
the link's ``tpg_link_in``) sits in its pair's channel beside its SRAM's
pins and its read data register. The macro's own BIST pins stay tied off,
so the collars replace no tie cell; the selects are new cells on the
functional pins.

Broadcast. The controller's operation register (busy, write enable, read
enable, address, the two bits of the write pattern) and, two cycles later,
its compare register (compare valid, the two bits of the expected pattern,
self-check hit) drive all twelve collars. Each collar registers them on
arrival, so every broadcast wire is a path of one cycle from a register to
a register of about 1 mm, and nothing crosses the column in one cycle
between a broadcast and an SRAM pin. The self-check settings reach the
collars as twelve SRAM selects, decoded into registers of the controller
at a start. The select
stands ahead of the macro's pins rather than using the macro's own BIST
multiplexer, which sits behind them, so that the test covers the
functional pins and their hold cells (review row B3). Under ``scan_mode``
the enables are held low behind the select. From the collar's registers a select
(a 2-to-1 mux, selected by the collar's registered busy) stands in front
of each of the SRAM's 48 functional address and data pins (address 8 and
data 32 of port A, address 8 of port B), and an OR in front of each
port's enable net, since the function's enables are low during a run. The
write enable comes from the links' drop and slot decision and was the
top's tightest path in release 1.4 (+0.16 ns at global route); a mux there
cost 0.75 ns at the trial global route, the OR about 0.15 ns. The hold
delay cells stay behind the select, next to the pins.

Return. Each collar sends one registered bit a cycle to the controller, the
read's fail, and, in the cycle after a fail, its failing bits; the twelve
words are ORed on their way to the controller, which keeps the first and
computes the word read from it when it is read. The read
data register holds its word for two cycles during a run (a read is
always followed by a cycle without one), so this second stage reads a
stable word. At the trial placement a priority among the collars (only
the lowest-numbered failing collar sending its bits) put a chain of
about 1.6 mm of fail bits and 1 mm of OR into one cycle and missed setup by
0.6 ns at global route; without it, the path is the compare (read data
register and the collar's expected pattern), and the OR of twelve over up to 1 mm to the controller (review
row M1). When several SRAMs fail in one read, the record names the
lowest-numbered and its failing bits are the OR of their differences.
The start strobe from the configuration block is registered once more in
the controller before it fans out to about 120 registers, and the reads
use one strobe per register, so that the controller needs no copy of the
address.

Budget at the slow corner. The select adds one mux, about 0.25 ns, to the
write address and data paths (from the link's write count and holding
registers) and to the read address path (from the read controller's
address register across the column). Flat timing with fill put the paths
into the SRAMs at +0.247 ns in release 1.4 and +0.127 ns with the selects
(the write enable now the worst, through its OR; record "Release 1.5").
The hold cells stay as they are, since the select is ahead of them. The read data register's gate
enable gains an OR with the collar's registered read, which is a register
next to the gate. The compare path (read data register, 32 XOR, an OR of
32 into the fail register) stays inside the collar; the record path (the
collars' differences, OR of twelve, up to 1 mm, into the controller) is a
one-cycle path from registers. Every collar compares in the same cycle, so
a collar that passed sends zeros and needs no AND with its fail bit.

Clock gates. The collars' registers are behind one gate per collar, open
while the broadcast busy or the collar's own busy is set; the controller's
sequence, record and flag registers have their own gates, open during a
run, for a start or a read. At idle no BIST register takes a clock. The
compares are isolated while idle: the read data register enters the XOR
through an AND with the collar's compare window, so its functional words
switch no XOR.

Area. The change adds 2,604 cells and 46,330 um2 at synthesis (576
selects and 24 enable ORs, 240 collar flops and 229 controller flops, four
controller clock gates and twelve collar gates, the compares, the OR
of the failing bits, the March counters and the status mux; ``make
synth``), 2.8% of the top's synthesis area with its SRAMs. The collars and
the controller did not fit beside the SRAMs in a spine of 100 um: the
placer pushed them and link logic across the tiles into the east strip
and global route failed. The spine is therefore 190 um wide, which moves
the tiles 90 um east and narrows the east strip to 431 um; the die does
not change (record "Release 1.5").

Power. Idle and full load move by the collars' and controller's gates'
clock pins, leakage, and the selects, which switch with the functional
address and data (the data only with hits). Expected at the typical
corner: under 0.3 mW at idle and about 1 mW at full load, within the
limits of 0.3 mW and 2 mW that the release gives itself. Measured on the
routed layouts with simulated activity: idle +0.09 mW and full load +1.09
mW against release 1.4, the memory test's own cells and tree 0.39 mW at
idle and 0.78 mW at full load (record "Release 1.5").

Capture mode and test protocol
------------------------------

=============  ========  ===========  ===========  =========================
mode           scan_en   scan_mode    clocks       resets
=============  ========  ===========  ===========  =========================
``func``       0         0            6.666, 20    through the synchronizers
``shift``      1         1            40, 40       held 1
``capture``    0         1            6.666, 20    held 1, or pulsed with
                                                   the clocks stopped
=============  ========  ===========  ===========  =========================

Capture (``constraints/tpg_top_capture.sdc``) times the top with
``scan_mode`` 1 and ``scan_en`` 0 at the functional periods, with the same
budgets on the link, stream and APB ports as ``func``. Under ``scan_mode``
each reset port drives its reset tree directly (the synchronizers are
bypassed), and every SRAM's enables are held low. The test protocol
changes a reset port only while the clocks are stopped, so in capture the
resets are asynchronous to the capture pulses and keep the functional
bound of one ``clk_tp`` period from the port to every reset pin, without
a hold check. This times the paths that only ``scan_mode`` opens: the
reset ports through the bypass into the whole reset trees, and the SRAM
enables, which are constants under ``scan_mode``. The scan ports are
bounded as in ``func``, since the chains carry nothing while ``scan_en``
is 0. The memory test runs in ``func``.

Spare cells and metal-only ECOs
===============================

Release 1.6 puts spare cells on the base layers of both levels and adds a
scripted metal-only ECO stage, so that a fix found after the masks are made
needs only metal and via masks. The RTL, the function, the outlines, the
pins and the port budgets do not change. The spares are a base-layer
change, so the layout of release 1.6 is the base of every later
metal-only fix.

Group. Every group holds the same twenty cells of the kit:

=========================  =====  ==========================================
cell                       count  use in a fix
=========================  =====  ==========================================
``sg13g2_inv_1``           2      an inversion, or an inverter pair
``sg13g2_buf_4``           2      a repeater or a stronger driver
``sg13g2_nand2_1``         2      gating, a two-input function
``sg13g2_nor2_1``          2      gating, a two-input function
``sg13g2_a21oi_1``         1      AND-OR, a forced value
``sg13g2_o21ai_1``         1      OR-AND, a forced value
``sg13g2_xor2_1``          1      an inversion under control, a compare bit
``sg13g2_mux2_1``          1      a select
``sg13g2_dlygate4sd3_1``   1      a hold fix (0.30 to 0.36 ns at the fast corner,
                                  0.71 to 0.74 ns of setup at the slow one)
``sg13g2_sdfrbp_1``        1      a register (scan flop with reset)
``sg13g2_antennanp``       2      an antenna repair
``sg13g2_tielo``           4      holds the group's inputs
=========================  =====  ==========================================

The group measures 64.8 um of row, 245 um2. Its 24 gate inputs, the
flop's D and the two diodes' pins are 27 loads on the four tie cells
(8, 8, 8 and 3), within the limit of eight loads a tie cell. Gate outputs
stay open. All inputs are tied low; an ECO frees an input by cutting it
from its tie net, which is then rerouted with the patch. The diodes sit on
a tie net until a fix moves one onto a net with an antenna ratio over its
limit; a diode on a low tie output draws no current.

The flop is ready for use when it is placed. Its clock pin joins the
clock root net of its region's domain before the tree is built, so the
tree builder puts it on an ungated leaf built to the kit's fanout limit
of eight. Its reset pin joins the root of that domain's reset net before
the reset tree is built: the tile's ``rst_tp_n``, and at the top the net
that most of the domain's flops trace back to through buffers, from the
``clk_tp`` or the ``pclk`` synchronizer. Its scan enable joins the scan
enable net of the nearest functional scan flop (the top holds the port's
own net after its port buffer), and its scan pins are stitched into a
chain of its clock like any other flop. Only D is tied low. An ECO that uses the flop connects D and Q
only, so no clock leaf, reset net or scan-enable net gains a load after
the trees are built, and the block stays full scan (review rows S1, S3).

Grid and regions. Group anchors stand on one diamond grid of pitch 130 um
(Manhattan radius 130 um) over each placement box: the tile's core, and at
the top the west strip, the spine and the east strip. A grid point whose
diamond reaches a box is clamped into it, which brings it no farther from
any cell of the box, and is kept if a functional cell lies within 130 um.
No point stands over a tile or an SRAM. The 20 um left of the 150 um reach
is for the group's own spread. Cells in the SRAM pair channels are served
from the strip and the spine at the channel's ends; a channel cell still
farther than 380 um from every group gets a group in its channel, at the
channel cell nearest the channel's middle.

=========  ==========================================  ========  ============  ===============
level      regions (``<region>`` in the name)          groups    spare area    utilization
=========  ==========================================  ========  ============  ===============
tile       ``lane0`` to ``lane5`` and ``mid``, after   32        7,838 um2     72.8% to 74.0%
           the lane slot of the anchor's y (lane 0 at
           the north); ``lane2`` and ``lane4`` hold
           none (the grid's rows are 130 um apart)
top        ``link`` 16, ``spine`` 24, ``east`` 43,     90        22,045 um2    85.3% to 85.7%
           ``channel`` 5, ``apb`` 2 (an anchor whose                           with the macros
           nearest functional flop is on ``pclk``)
=========  ==========================================  ========  ============  ===============

Groups in the ``apb`` region take their flop from ``pclk`` and the
``presetn`` synchronizer's reset; all others from ``clk_tp``. Cell names
are ``spare_<region>_<group>_<cell>``, the group a number over the level
and the cell one of ``inv0 inv1 buf0 buf1 nand0 nand1 nor0 nor1 aoi oai
xor mux dly ff dio0 dio1 tie0 tie1 tie2 tie3``, so that a metal-only check
and the hand-off can set them apart by name. Region names only say where
a group stands; a fix takes the nearest groups. Over the block that is
4 x 32 + 90 = 218 groups, 4,360 cells and 53,397 um2 (the spare check on
the release layouts; record "Release 1.6").

In the flow. The spares enter after global placement and before the scan
chains are stitched (``flow/common/spares.tcl``, called from the tile's
global placement stage and the top's placement stage). Each group is
placed at once as a legal block of four rows (19.2 um wide, 15.1 um tall)
beside its anchor, clear of macros, their halos, blockages and fixed
cells, and wholly inside or outside a fence, and is fixed there before
the stage's legalization, so that the functional cells move around it.
Groups stacked on their anchor and left to the legalizer spread up to
200 um. Gates, diodes and tie cells are ``dont_touch``, and so are the tie
nets, so that electrical and timing repair neither size, buffer nor remove
them. The flops are not ``dont_touch``, since that would stop the clock
tree builder, and their clock, reset and scan nets are built like any
other. The placement moves functional cells, so the margins of release
1.5 are earned again by the same closure stages, judged at global route
against release 1.5 rebuilt (review row S5). The project's spare check
(``make spare-check``) reads each level's final database and fails if a
spare is missing or resized, if a gate input is not on its group's tie
net, if a tie cell drives more than eight loads, if a spare flop is gated,
on another domain's reset or on no chain, or if a functional cell is
farther than 150 um from a full group (400 um for a pair channel's cell).
It reports the groups and their mix, each spare flop's clock, reset and
chain, the worst distances and the tie fanout, and writes the hand-off's
spare list. Gating share counts the functional flops and gives the spare
flops apart; the floorplan check, the scan shift simulation and the chain
description take the spare flops as chain members.

The ECO stage. One scripted stage at each level (``flow/eco.mk``,
``flow/eco/``) starts from the released final database, the filled DEF,
and reads a patch in ``eco/``: lines that create a net, cut a pin from its
net, or connect a pin to a net. It only reconnects pins of cells already
placed: it adds, removes, moves or resizes no cell. Its steps:

1. Check that the start is the release: the filled DEF and GDS of the
   level must match their digests in ``eco/release.sha256``, written when
   the release was built (review row T6).
2. Apply the patch; the patch nets are every net that gains or loses a
   pin, the spares' tie nets included.
3. Write a scratch DEF in which every other net's wiring is moved into
   special wiring of the same metal, the fill left out and the patch nets
   unrouted. The router holds special wiring as fixed, so global and
   detailed routing in a scratch session route only the patch nets and
   can move nothing else (review row S2). The stage fails on a router
   violation.
4. Splice the patch nets' new wiring into the patched DEF, and remove the
   fill boxes that come within the fill spacing of a new wire or via on
   their layer; every filler and decap cell stays, and no fill is added.
5. Compare every net's wiring, the special nets, the components, pins,
   groups and fill with the release; the stage fails unless only the patch
   nets changed and fill only where step 4 removed it.
6. Check antennas: none over the kit's limit, and no patch net's
   cumulative ratio over 150, the stricter check's bound (review row T10).
   A net over it is mended in the patch with a spare diode or a route on
   another layer.
7. Extract, time, and write the GDS, netlist and parasitics into the
   stage's own build folder; a tile stage also writes the tile's abstract,
   which must match the release's pin for pin, and its timing views. A top
   stage for a tile ECO reads those, times the top with them and merges
   the top's GDS again, and the merged GDS is checked to hold the patched
   tile (review row S4).

Each ECO has a sign-off configuration of its own, with the level's locked
limits and a ``[frozen]`` table whose start is the release's filled DEF.
It keeps the base layers (the same cells in the same places, fill cells
too), the pins, the pin order and the outline; a tile ECO also keeps
Metal5 and its vias with their fill, and a top ECO the power grid on the
TopMetal layers. Every ECO also runs flat timing with fill, the clock
spread at the tiles' edges, the stricter antenna check and the TopMetal2
spacing check. A functional fix carries its RTL change, and a test change
where the bench must change, as patches in ``eco/`` that make applies to a
copy, and its configuration then names the copy as its design (review row
T1); the trials keep the function and are compared with the frozen RTL.
The trial at each level puts a spare inverter pair into one non-critical
net and connects one spare flop's D to a nearby functional net of its
clock, so that the flop's input is timed while its Q feeds only its chain.
The tile trial is signed off at both levels. Trials are recorded, not
released.

What a fix can use. A register of n bits takes n groups, with the group's
mux feeding Q back for an enable; the second group can be about 280 um
from the first. A hold fix at a single port can go behind its held input
buffer, but a shortfall across a whole link (34 ports) is more than the
strip's groups hold, so the base layout keeps its 0.1 ns of hold margin at
the link ports. A hold fix at an SRAM input in the middle of a channel is
not a metal-only fix (review rows T2, T4, T5).

Cost. The plan counted the leakage of the tied cells and 2.5 uW for each
spare flop's clock pin, under 0.5 mW at idle. Measured on the routed
layouts with simulated activity at the typical corner, the block draws
2.06 mW more at idle and 3.02 mW more at full load than release 1.5, over
the release's bound of 0.5 mW: the 218 spare flops take 0.73 mW and the
ungated leaves that reach them 1.87 mW at idle, since every spare flop
sits on an ungated leaf (review row S1) and the groups are spread over the
whole die. Both power ratios stay under the specification's limits at
every corner (idle 15.9% typical, 16.0% slow, 15.7% fast; 25% occupancy
44.1%, 44.2%, 43.9%), the slow corner's idle within 0.05 points of its
limit. A clock gate for each region's spare flops, its enable tied off and
its test enable on ``scan_en`` (review row T3), would take most of it back;
a fix that uses a flop would then tie the gate on from a spare inverter.
It is not in this release (``signoff/pending``, row power-spare-clocks).
Latency and throughput do not move.

Power grid and layers
=====================

Tiles route signals on Metal1 to Metal4. Their grid is Metal1 rails,
Metal4 straps and Metal5 straps, with the power pins on Metal5. The top
routes signals up to Metal5 and may cross the SRAMs on Metal5 between their
straps, and the tiles in the Metal5 gaps that the tiles' fill leaves (see
Metal fill and density). Its grid is TopMetal1 and TopMetal2, and a Metal5
macro grid joins the SRAMs' Metal4 power pins. TopMetal2 lines wider than
5 um keep 5 um apart where they run side by side for more than 50 um. The
static IR drop budget of 2.5% per rail is shared out as 1.5% in the tile
and 1.0% at the top, because the drops of the two levels add.

Metal fill and density
======================

The kit's density rules ask for 35% to 60% of every metal from Metal1 to
Metal5 over the whole layout, 25% to 70% of TopMetal1 and TopMetal2, and
25% to 75% of each metal in any 800 um window. A routed layout has far less
(the tile of release 1.0 had 11% of Metal2, 24% of Metal3 and none of the
top metals), so both levels add floating fill as the last step of their
flows. Each level fills what it owns, and the sign-off judges each level's
GDS on its own, so the tile must reach the global figures alone:

=========================  =================================  ==================================
layer                      tile fills                         top fills
=========================  =================================  ==================================
Metal1 to Metal4           the whole tile                     outside the tiles and SRAMs
Metal5                     bands across the tile, 26.5 um     outside the tiles and SRAMs
                           of every 37.8 um, on its straps
TopMetal1, TopMetal2       the whole tile, except lanes       outside the tiles and SRAMs
                           where the top's straps cross
=========================  =================================  ==================================

The fill is made from the kit's figures: shapes from 1 um (the extra rules'
smallest fill width) to the kit's widest fill of 5 um (10 um on the top
metals), at least the kit's fill space apart and its space from any metal.
Metal1, Metal4 and Metal5 take rectangles, largest first, each size placed
into the room that the last one left. Around the cells' pin vias Metal2 and
Metal3 leave only narrow room, which rectangles of fixed size fill poorly
(Metal2 reached 28% in the tile), so there the free room itself is cut into
pieces by a grid of fill spaces and every piece narrower than 1 um is
dropped. Pieces that still break the extra rules' width or space, at cut
corners or where two pieces meet at a corner, are dropped whole. The top
holds its fill 1 um from its wires rather than the kit's 0.42 um, which
cost its worst path less (next paragraph) and still leaves every layer over
35%.

Metal3 carries most of a tile's horizontal wiring and even cut fill leaves
it at 31%, so the tile keeps bands of Metal3 from the router, 5.5 um of
every 37.8 um (about 15% of its Metal3 tracks), which the final stage opens
for fill. The tile's Metal5 fill lies in bands centred on its straps, which
the tile's abstract blocks, and the top's signals cross the tiles in the
11 um gaps between them (the top of release 1.0 crossed the tiles with 88
wires). The tile's top-metal fill leaves lanes 10.8 um wide where the top's
straps cross. The tiles share one column, and their pitch of 483.84 um is
16 TopMetal2 strap spacings of 30.24 um (the straps' pitch was 30 um in
release 1.0), so the straps cross every tile at the same heights; the
top's fill stage stops on any top metal closer to tile fill than the kit
allows.

The fill boxes go into the database as fill, so the DEF, the GDS streamed
from it and the flow's extraction all carry them, and every timing figure
of the flow after the fill stage includes them (the sign-off's own
extraction does not count fill). The flow times each level before and
after fill. The top repairs setup in its last ECO with 0.15 ns in hand,
since fill cost its worst path 0.06 to 0.09 ns. The tile repairs setup on
its global routes and in an ECO stage on its extracted wires with 0.35 ns
in hand, so that its timing views, with fill and the sign-off's 1.12 on
capacitance, keep about 0.2 ns. ``METAL_FILL=0`` builds both levels
without fill.

Scan
====

Flops are swapped for scan flops after the floorplan and the chains are
stitched by location after global placement. Each tile has four chains on
its own ports. The top has four ``clk_tp`` chains and one ``pclk`` chain,
and passes the tiles' chains through to ``scan_in``/``scan_out``. No chain
mixes clocks, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage.
