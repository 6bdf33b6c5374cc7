============================
Kermanshah-TPG specification
============================

Kermanshah-TPG is the trigger-primitive generator of a hadron calorimeter
readout ASIC. It serves one readout module of 96 channels, that is 24 towers
of four depth segments. Twelve links bring raw samples in on the west edge,
each link is deskewed in its own two-port SRAM, four identical tiles of six
lanes linearize, calibrate, time-correct and sum the samples, and the top
finishes each tower and sends six 32-bit streams out of the east edge.
Everything runs on ``clk_tp`` (150 MHz) except the APB4 slave, which runs on
``pclk`` (50 MHz, asynchronous).

This document fixes every bit. The ports and the register map are in the
interface description, the floorplan and clocking in the physical plan, and
the reference model (``model/tpg_model_pkg.sv``) follows this text exactly.

Samples and links
=================

Link ``i`` (0 to 11) carries towers ``2i`` and ``2i+1``. In the 32-bit link
word, bits 15:0 are tower ``2i`` and bits 31:16 tower ``2i+1``. A 16-bit
sample holds:

========  ===========  ==========================================
bits      field        meaning
========  ===========  ==========================================
7:0       ``qie``      QIE code, range in 7:6, mantissa in 5:0
13:8      ``tdc``      rising-edge time in 0.5 ns bins
15:14     ``capid``    capacitor ID
========  ===========  ==========================================

A frame is four consecutive words of one link, depth 0 to 3.
``link_frame`` is high with depth 0. In normal operation every link is
valid in every cycle (four depths at the digitizers' 37.5 MHz fill the
150 MHz clock), so there is no spare slot and no idle word inside a run.

Tower and channel numbering
---------------------------

Tower ``t`` (0 to 23) is processed by tile ``t / 6``, lane ``t % 6``. Its
channel of depth ``d`` is channel ``4t + d``. Each channel has its own
constants (pedestals, gain, threshold, slew table).

Lane arithmetic
===============

Every step below is exact integer arithmetic on unsigned values unless it
says signed. The reference model implements the same steps.

Hit
---

A sample is a hit when its QIE code is strictly greater than its channel's
threshold code (unsigned 8-bit compare). A sample that is not a hit
contributes nothing to any sum. A threshold of 255 therefore masks a
channel.

The compare is made twice. The top keeps its own copy of the 96 threshold
codes and judges each sample when its word arrives on the west ports, and
a sample that is not a hit there goes on as 0 into the SRAM and the tile
(the input register loads only hits, and the hit registered beside it
masks the word on its way out). The lane judges the sample again with its own copy
of the threshold (Lane pipeline). A sample is a hit only when both compares
say so. A code of 0 is never a hit, so a sample set to 0 adds nothing
whatever its other fields held. Both copies are written by the same
``GAIN`` write and reset to the same default, so in steady operation the
two compares agree and the sums are those of the rule above. They can
disagree only for a while after a threshold write (Writes while traffic
runs).

Linearization
-------------

The QIE code ``{r, m}`` (range ``r`` = 0 to 3, mantissa ``m`` = 0 to 63) is
mapped to a 16-bit charge ``q = base[r] + (m << shift[r])``:

=====  ======  =======  ==============
range  base    shift    charge range
=====  ======  =======  ==============
0      0       0        0 to 63
1      64      3        64 to 568
2      576     6        576 to 4,608
3      4,672   9        4,672 to 36,928
=====  ======  =======  ==============

Pedestal and gain
-----------------

``q2 = max(q - ped[capid], 0)``, with the channel's 8-bit pedestal for the
sample's capacitor ID.

``e = min((q2 * gain) >> 8, 65535)``, with the channel's 10-bit unsigned
gain in Q2.8 (0x100 is 1.0). The product is truncated, then saturated to
16 bits. The largest product (36,928 x 1,023 >> 8 = 147,567) saturates.

Slew correction
---------------

The slew table of a channel has eight 8-bit unsigned entries ``T[0]`` to
``T[7]`` in TDC bins. The index comes from the pedestal-subtracted charge
``q2`` (not from ``e``):

* ``p`` is the position of the leading one of ``q2`` (0 to 15),
* ``f`` is the three bits below it, ``(q2 << 3 >> p) & 7`` (zero-padded
  below bit 0),
* ``i = p - 5``.

The slew ``s`` is then:

* ``T[0]`` when ``q2`` is 0 or ``i < 0``,
* ``T[7]`` when ``i >= 7``,
* otherwise ``T[i] + (((T[i+1] - T[i]) * f + 4) >>> 3)``, where the
  difference is signed and ``>>>`` is an arithmetic shift (floor), so the
  interpolation rounds half up. ``s`` always lies between ``T[i]`` and
  ``T[i+1]``, so it fits 8 bits.

For example, with ``T[3] = 20`` and ``T[4] = 12``, a charge ``q2 = 0x1A0``
has ``p = 8``, ``i = 3``, ``f = 5``, and ``s = 20 + ((-8 * 5 + 4) >>> 3) =
20 + (-36 >>> 3) = 20 - 5 = 15``.

Time steering
-------------

TDC codes 62 and 63 mean that no rising edge was found in the sample. Such
a hit is prompt, whatever its slew.

Otherwise the corrected time is the signed value ``t = tdc - s`` (-255 to
63). Each depth ``d`` has a prompt window ``[lo[d], hi[d]]`` of signed 9-bit
bounds, shared by all towers. A hit with ``lo[d] <= t <= hi[d]`` is prompt.
A hit outside the window is late; that includes an early hit
(``t < lo[d]``), which is out of time just as a late one is. A window with
``lo > hi`` makes every timed hit of that depth late.

Tower sums
----------

For each tower and frame, with 16-bit saturating additions
(``min(a + b, 65535)``):

* ``prompt`` is the sum of ``e`` over the prompt hits of depths 0 to 3,
* ``late`` is the sum of ``e`` over the late hits of depths 0 to 3,
* ``deep`` is the sum of ``e`` over the prompt hits of depths 2 and 3.

A frame without hits gives zero sums.

Tower finishing
---------------

With the global settings ``pshift`` and ``dshift`` (0 to 15) and the late
fraction ``frac`` (8-bit, Q0.8):

* ``et = min(prompt >> pshift, 1023)``, and ``sat`` is 1 when the minimum
  took 1023 from a larger value,
* ``deep_et = min(deep >> dshift, 255)``,
* ``late_flag = (late * 256 > frac * prompt)``, compared at 24 bits. A tower
  with late energy and no prompt energy is always flagged, and one without
  late energy never is.

Stream words
============

Stream ``s`` (0 to 5) carries towers ``4s`` to ``4s+3``. An output frame is
four consecutive words, tower ``4s+k`` in word ``k``, with ``stream_frame``
high on word 0 and ``stream_valid`` high on all four. All six streams move
together.

=======  =============  ===================================================
bits     field          meaning
=======  =============  ===================================================
9:0      ``et``         prompt Et
17:10    ``deep_et``    deep-segment Et
18       ``late``       late-energy flag
19       ``lost``       the tower's link is disabled or lost (sums are 0)
21:20    ``word``       word index k, 0 to 3
22       ``gap``        frames were dropped just before this frame
23       ``sat``        prompt Et saturated at 1023
31:24    ``frame``      frame number, low 8 bits, counted from the start
=======  =============  ===================================================

Frame numbers count from 0 at the common start (below) and go up by one
for each frame of the links, read or dropped, so a receiver can label every
frame with its sample time even after frames were dropped. ``gap`` marks the
first output frame after a drop.

While ``stream_valid`` is low, ``stream_data`` and ``stream_frame`` are 0.

Alignment
=========

Each link writes its own SRAM (256 words of 32 bits) at address
``{depth, frame[5:0]}``, so the SRAM holds 64 frames. The words are
written as they leave the input register, with every sample that was not a
hit at arrival set to 0 (Hit). The threshold used at arrival is that of
the word's channel, so the top counts the depth of each arriving word: a
valid word after a valid word with ``link_frame`` is depth 1, a valid word
after another unmarked valid word is one depth on (modulo 4), and the first
valid word after a cycle with ``link_valid`` low is depth 0. For every word
of a started link that is not lost this is the word's true depth (Rules
for a started link). One read controller
reads depth ``d`` of frame ``R`` from all twelve SRAMs at one address, one
depth per cycle, in the cycle after the latest enabled link has written it.
The tiles therefore see each tower's four depths on four consecutive
cycles.

Common start
------------

Links carry no frame number, so all links start counting together. After
``rst_tp_n`` is released, and after software sets ``CONTROL.RESYNC``, every
enabled link (``CONTROL.LINK_ENABLE``, sampled at that moment) waits for a
quiet gap, at least 8 consecutive cycles with ``link_valid`` low, and then
starts at its first word that is valid with ``link_frame`` high. That word
is depth 0 of frame 0. A valid word without the marker after the gap
cancels the gap, so the link waits for a new one. After a resync the eight
quiet cycles count from the last cycle in which the streams can still be
valid, and quiet cycles before it do not count. The sources restart all
links together after a resync, so the first marked words of all links
belong to one sample time.

The read controller starts once every enabled link has started, and the
streams stay invalid until then. Frame numbers restart at 0. A resync also
clears ``DROPPED`` and a pending ``gap``, so the first frame after it is
frame 0 without ``gap``, even when frames were being dropped at the time.

Rules for a started link
------------------------

Once a link has started, it must be valid in every cycle, with
``link_frame`` high on every fourth word (depth 0) and low on the others.
Any cycle with ``link_valid`` low, and any misplaced or missing marker,
marks the link lost. This catches a link that loses whole frames: at the
full rate there is no slot to resend a frame in, so a valid gap means that
samples are gone. A link is marked lost (``STATUS.LOST``, the read mask and
the ``lost`` bit) two cycles after the word that breaks a rule is on the
west ports, so a frame reads as lost when that word arrives at least three
cycles before the SRAM read of the frame's depth 3 (Latency table). For
example, the latest link stopping at depth 0 of frame F still sends frame
F - 1 with its data.

A link is also lost when it falls more than 256 cycles behind the earliest
enabled link that is not lost, counting from the common start (a link that has not started
counts as not having delivered any word). Skews of up to 256 cycles are
absorbed without loss.

A lost link leaves the enable set. Its towers read as zero (as if every
sample were 0, so never a hit) and carry the ``lost`` bit, it writes no
more, and it returns only with the next resync or reset. ``STATUS`` shows
it.

Skew and the holding register
-----------------------------

The SRAM slot of word ``W`` may be written only after word ``W - 256`` has
been read from it or dropped (a dropped slot may be written in the cycle in
which it is dropped), and a write and a read never use the same address in one
cycle. A leading link keeps up to two words in a holding register in front
of port A while their slots are still unread. A skew of up to 254 cycles
needs no holding, 255 holds one word and 256 holds two. A lag loss at the
start can add to that: while the controller waits for the new latest link
(Loss of the latest link), every link whose 256 slots are all unread takes
one more word into its holding register, so a lead of 254 can hold one word
and 255 two. No link ever holds more than two words. Unread data are never
overwritten.

Loss of the latest link
-----------------------

Once links are lost, the remaining links may be far ahead of the read
position, and reading at the write rate would never catch up. The read
controller therefore finishes the frame that it is reading and then, at
each frame boundary, does one of three things:

* It drops the frame when every remaining enabled link will have written
  all four of its words by the next edge. Dropping takes one cycle a frame.
* It waits, neither reading nor dropping, when the latest remaining link is
  part way into the frame (it wrote depth 0 in an earlier cycle and writes
  depth 1 or 2 in this cycle). That link finishes the frame in one or two
  cycles, and the frame is then dropped by the first rule.
* It reads the frame as usual when the latest remaining link writes depth 0
  of it in this cycle.

A link that breaks a rule takes no part in the choice from the cycle after
the breaking word is on the west ports. The choice for a frame is made in
the cycle in which depth 3 of the frame before is in the read address
register (the cycle before its SRAM read in the Latency table), and again
in each cycle after a drop or a wait. In these rules a link writes a word
in the cycle in which the word is on SRAM port A (from the link input
register or the holding register), the cycle before its SRAM write in the
Latency table. After a lag loss at the start the first choice is made in
the cycle after the earliest link's word 256 (its 257th since its start) is
on the west ports. If the waiting link is itself lost, the next latest
remaining link decides by the same three rules: the frame is dropped at
once if that link completes it by the next edge, and otherwise the
controller goes on waiting for it.

The read position is therefore back in step with the latest remaining link
when reading resumes, and the latency of the next section holds again from
that frame. For example, if the latest remaining link writes depth 1 of
frame 40 in the cycle in which depth 3 of frame 39 is in the read address
register, the controller waits in that cycle and the next, drops frame 40
in the cycle in which that link writes depth 3, and reads frame 41 from the
following cycle, in which that link writes its depth 0. Each dropped frame is counted in
``DROPPED`` and advances the frame number; the next output frame has
``gap`` set.

When no link is lost, the latest link writes depth 0 of every frame in the
cycle in which the controller starts that frame, so no frame is dropped and
the controller never waits. When no enabled link remains (none enabled, or
all lost), the read controller stops at once: the frame in progress is
neither finished nor sent (frames read completely before are sent), nothing
is read or dropped, ``DROPPED`` keeps its value, ``STATUS.RUNNING`` is 0
and the streams are invalid until the next resync. The mask is applied when a word is read,
and tower finishing forces to zero the sums of every tower whose link is
marked lost when depth 3 of the frame is read. A lost link therefore reads
as zero, with the ``lost`` bit, in the frame in which it was lost (even if
some of its depths were read before the loss) and in every frame read
after that, including frames that it had completed before the loss. Frames dropped before the first output (a
link lost for lag before it started) count in ``DROPPED`` as well, and the
first output frame then has ``gap`` set.

Latency
=======

Cycle 0 is the cycle in which the latest link's frame marker is on the west
ports. Word 0 of the frame's output is on the east ports in cycle 18 and
word 3 in cycle 21, for every frame after the start, against the bound of
24 cycles.

After a loss the read position is back in step with the latest remaining
link (Loss of the latest link), so word 3 leaves in cycle 21 again, or
later by one cycle for each word that this link holds in its holding
register. A link holds words only when it led the latest link by 255 or 256
cycles, or by 254 or 255 after a lag loss at the start (Skew and the holding
register), never more than two, and it keeps them for the rest of the run,
because one word arrives and one is written in every cycle. If the late
link is then lost and this link becomes the latest remaining one, word 3
leaves in cycle 22 or 23 until the next resync, within the bound of 24.

The frame in progress at a loss has no single latest link. Its cycle 0 is
the marker of the link that was the latest when the frame was started, so
it too leaves word 3 in cycle 21 (or later by that link's held words).

================================================  =========
event                                             cycle
================================================  =========
compare at arrival, depth 0 / depth 3             0 / 3
link input register, depth 0 / depth 3            1 / 4
SRAM write of depth 3                             5
SRAM read of depth 3 (port B data)                6
read data register                                7
tile L0                                           8
tile L7, tower sums final                         15
capture, compression, late compare                16, 17, 18
stream word 0 / word 3 on the east ports          18 / 21
================================================  =========

Lane pipeline
=============

Each lane is one tower: four channels, one per depth, with the constants of
all four. Each stage is one ``clk_tp`` cycle.

=====  ===================================================================
stage  work
=====  ===================================================================
L0     tile input register, loaded only with a hit; hit decoded from the
       input pins with the channel's threshold
L1     linearize; select the depth's channel constants
L2     subtract the pedestal of the sample's capacitor ID, clamp at 0
L3     gain multiply, first half; leading one ``p`` and fraction ``f``
L4     multiply done, truncate, saturate; slew table read ``T[i]``,
       ``T[i+1]``
L5     interpolation
L6     corrected time, window compare, prompt or late
L7     prompt, late and deep accumulators
=====  ===================================================================

A hit enters a lane in a cycle when ``in_valid`` is high and the sample's
code is above the threshold of the depth on ``in_depth``. Valid and depth
travel in ungated tag registers, once for the tile, and each lane has hit
tags t0 to t6 beside its data. L0's clock gate is opened by the entering
hit, so L0 loads a sample only when it is a hit, and t0 takes the entering
hit in every cycle. The gate of stage Lk (k = 1 to 7) is opened by
t(k-1). The tags t1 to t6 and the gates of L1 to L7 sit behind one lane
clock gate, which is open in a cycle when any of t0 to t6 is set. A lane
with nothing above threshold therefore stops its clock at that gate, and
only t0 and L0's gate see the tile's clock. A sample that is not a hit is
never read from L0, since L1 loads only behind t0.

Each lane keeps an ungated frame-hit flag that restarts with every valid
depth-0 word and is set by any hit of the frame. L7 loads on a hit of a
depth-0 word or on any hit while the flag is clear, and adds on the other
hits. A load puts 0 into each sum that the hit does not feed. A lane's sums
read as zero while its flag is clear. The sums stand
for one cycle, after depth 3 has left L7, together with the flag.

Configuration
=============

The register map is in the interface description. Per-channel constants and
the depth windows live in flop arrays inside the tiles and are written over
a registered ``clk_tp`` configuration bus. Global settings (link enable,
finishing) live at the top.

APB transfers cross to ``clk_tp`` through a four-phase request and
acknowledge handshake with two-flop synchronizers both ways. The address,
the write data and the read data are held in registers that change only
while no request is open, so they are stable whenever the other side
samples them. The ``clk_tp`` traffic does not depend on ``pclk``, so
``pclk`` may stop between accesses.

Writes while traffic runs
-------------------------

A write takes effect in the cycle after it reaches the tile. Each constant
is read at its own lane stage, so the frames whose samples are inside the
lane at that moment can mix old and new values of the written word. The
outputs of the written channel's tower, or of every tower for a window or
finishing write, are therefore undefined in value (but well formed) for the
two output frames around the write's completion, and exact from the third
output frame after ``PREADY``. A link enable write takes effect only at the
next resync.

A ``GAIN`` write that lowers a threshold code has a longer rule, because
the top judges a sample when it arrives (Hit) and a word of a leading link
waits in the SRAM, and at a lead of 255 or 256 cycles in the holding
register too, before the lanes see it. The top's copy takes the new value
one cycle before the lane's, so every word that arrives from the cycle in
which the write reaches the tile onwards is judged against the new value
at both places. A word that arrived earlier was judged against the old,
higher value at arrival, and a sample that the top set to 0 then cannot
become a hit in the lane. Old and new values can therefore mix until every
word of an output frame arrived after the write. The outputs of the
written channel's tower are undefined in value (but well formed) from the
output frame on the east ports when the write completes, and exact from
the third output frame after ``PREADY`` or from the first output frame
whose words all arrived on the west ports after ``PREADY``, whichever is
later. Here a word arrives in the ``clk_tp`` cycle in which it is on the
west ports with ``link_valid``, and after ``PREADY`` means in a cycle that
begins after the ``pclk`` edge at which the write completes. Only the links
enabled at the last common start that are not lost count, and the leading
one among them sets the bound. A later write to the same channel, of any
word, does not end this span: the tower is exact only from the latest of
the bounds of all writes to its channel. A lowering write that ``presetn``
withdraws after ``clk_tp`` has taken it (``presetn`` alone) has no
``PREADY``. Its tower is undefined from the output frame on the east ports
when the access's setup phase begins, since ``clk_tp`` may perform the
write at any time after that, and its bound counts from the ``pclk`` edge
at which ``presetn`` rises in place of ``PREADY``.

For example, take the links aligned except link 0, which leads the
others by 200 cycles (50 frames), and channel 0 (tower 0, depth 0) with a
threshold of 40 and samples of code 20. Software lowers the threshold to
10. Output frame F leaves word 0 in cycle ``c + 18``, where ``c`` is the
cycle of its depth-0 word on the latest link, and its link-0 words arrived
in cycles ``c - 200`` to ``c - 197``. A frame whose link-0 depth-0 word
arrived before ``PREADY`` can have reached the top while the threshold
there was still 40, so tower 0 of such a frame can lack the energy of
channel 0,
which the new threshold counts. The first output frame after ``PREADY`` has
``c`` just above ``R - 18``, where ``R`` is the cycle of ``PREADY``, and
tower 0 is exact again from the first frame with ``c - 200`` above ``R``,
which is about the 55th output frame after ``PREADY``. With all links
aligned the bound is the first frame with ``c`` above ``R``, the fifth or
sixth output frame after ``PREADY``, two or three frames later than the
third.

A ``GAIN`` write that raises the threshold, or writes it unchanged (a
write of the gain alone), keeps the rule of the first paragraph. The
lane's compare is then at least as strict as the top's, and it takes the
new value at the same point as before. The other constants, the windows
and the finishing settings keep that rule too.

Resets
======

``rst_tp_n`` and ``presetn`` are active low. Each is asserted
asynchronously in its own domain and released through a two-flop
synchronizer there. Under ``scan_mode`` each synchronizer is bypassed by
its port, so that shifting never resets a flop.

Minimum length
--------------

Each reset must stay low for at least 8 ``pclk`` cycles (160 ns, which is
24 ``clk_tp`` cycles), alone or together. That covers both reset
synchronizers, the two-flop synchronizers of the handshake in both
directions and the return of an open request. Both clocks run during reset.

``rst_tp_n`` alone
------------------

* Every ``clk_tp`` register returns to its reset value, the channel
  constants and windows to their defaults, global settings to theirs.
* Links are ignored while in reset. After release, each enabled link
  starts again at its first marker after a quiet gap.
* The streams are invalid (all zero) from the first cycle of the reset
  until the common start has completed again.
* The APB slave sees the reset through a synchronizer and, from then until
  two ``pclk`` cycles after it has seen the release, answers every access
  at once with ``PSLVERR`` and does nothing else. After ``presetn`` the
  synchronizer starts from "running" and first samples the ``clk_tp``
  side's reset at the fourth ``pclk`` rising edge after ``presetn`` rises.
  An access whose setup phase begins at the k-th edge (k from 1 to 5) while
  ``rst_tp_n`` is still low is refused after 5 - k wait states. It is
  served instead, with the figure of an access after ``presetn`` (interface,
  APB4), when the ``clk_tp`` reset synchronizer releases (at the third
  ``clk_tp`` rising edge after ``rst_tp_n`` rises) before that fourth edge.
  This is always so when ``rst_tp_n`` rises within two ``pclk`` cycles after
  ``presetn``, and never when it rises ten ``clk_tp`` cycles or more after
  it. A write served this way is performed once, after the ``clk_tp``
  reset, and kept. An access that was
  waiting for the acknowledge is ended the same way. A write that had
  already reached ``clk_tp`` was performed before the reset and is then
  cleared by it. The slave needs up to three ``pclk`` cycles to see the
  reset, so an access that completes without error in that time was
  performed before the reset, and one that the ``clk_tp`` side refused
  still ends with ``PSLVERR``. Because the slave acts on the synchronized reset,
  ``PREADY`` and ``PSLVERR`` change only on ``pclk`` edges.

``presetn`` alone
-----------------

* The APB slave returns to idle, ``PREADY`` and ``PSLVERR`` are low and
  ``PRDATA`` is 0. No access is taken while in reset.
* An open request is withdrawn. If ``clk_tp`` had already seen it, the
  write is performed completely with the held address and data, which
  ``presetn`` does not clear; otherwise it is not performed. No write is
  ever performed with a partial address or data.
* After release, the slave starts no request until it has seen the
  acknowledge low, so a transfer is never replayed or lost.
* Traffic on ``clk_tp`` is not disturbed.

Both resets together behave as each alone.

Scan and test
=============

Full scan, with the flops swapped for scan flops after the floorplan.
``scan_en`` selects shift, and is the test enable of every clock gate.
``scan_mode`` bypasses the reset synchronizers and holds every SRAM's memory
enable low. Each tile has four chains on its ``scan_in[3:0]`` and
``scan_out[3:0]``; the top brings tile ``t`` chain ``c`` to ``scan_in[4t+c]``
and ``scan_out[4t+c]``, and has four ``clk_tp`` chains (16 to 19) and one
``pclk`` chain (20) of its own. No chain mixes clocks, and no chain ends on
a synchronizer's first stage.

While ``scan_en`` is high every clock gate is open and every flop loads
in every cycle, so the control state, the top's threshold copy and the
lanes' constants hold arbitrary values afterwards, and the two copies of a
threshold need not agree. The copy cannot be read over APB. The ``pclk``
chain shifts the APB slave and its half of the handshake too. After any
cycle with ``scan_en`` or ``scan_mode`` high, assert ``rst_tp_n`` and
``presetn``, which return every register and both copies to their reset
values.

Memory test
===========

The top tests its twelve SRAMs with a built-in self-test (BIST): one
controller on ``clk_tp`` and one collar beside each SRAM. It runs on
request over APB while no link is taken, and its result is read over APB.
It does not change the trigger function, its latency or its throughput.

Algorithm and backgrounds
-------------------------

A run applies March C- to all twelve SRAMs at once, with six elements over
the 256 addresses (``a`` counts up in elements 0, 1, 2 and 5, down in 3
and 4):

=======  ==========  ============================================
element  order       operations at each address
=======  ==========  ============================================
0        up          write 0
1        up          read 0, write 1
2        up          read 1, write 0
3        down        read 0, write 1
4        down        read 1, write 0
5        up          read 0
=======  ==========  ============================================

A run applies the six elements twice, first with the solid background and
then with the checkerboard background. The word that stands for 0 at
address ``a`` is ``0x00000000`` in the solid background. In the
checkerboard background it is ``0x55555555`` when the eight bits of ``a``
have an even number of ones and ``0xAAAAAAAA`` when they have an odd
number, so neighbouring bits of a word differ and so do words whose
addresses differ in one bit. The word for 1 is the complement of the word
for 0. Writes go through port A and reads through port B, as in the
function.

Each operation takes one ``clk_tp`` cycle, and at most one operation is
issued in a cycle. A read is followed by one cycle without a read: in
elements 1 to 4 by the write to the same address, in element 5 by an idle
cycle. An element therefore takes 256 cycles (element 0) or 512 cycles
(elements 1 to 5), a background 2,816 cycles and a run 5,632 operation
cycles. Every operation of a run happens in every SRAM in the same cycle.

Timing of a run
---------------

The run starts at the ``clk_tp`` edge at which the accepted start write
reaches the BIST (Registers below). At that edge ``BUSY`` rises and
``DONE``, the fail flags and the first-fail record are cleared. This edge
comes before ``PREADY`` of the start write, so any later read of the
status shows ``BUSY`` or ``DONE``. The SRAMs take the first operation at
the third edge after the start edge, and the result of the last read is in the status
5,636 cycles after the start edge, when ``BUSY`` falls and ``DONE`` rises
at the same edge. A run lasts 5,636 ``clk_tp`` cycles, 37.57 us at
150 MHz, and ``DONE`` is set at the latest 5,636 ``clk_tp`` cycles after
``PREADY`` of the start write.

Self-check
----------

The start write also sets the self-check. With ``CHECK`` set, the collar
inverts the word that it expects, for the SRAMs, addresses, elements and
backgrounds that the start write selects: one SRAM (``CHECK_SRAM``) or all
(``CHECK_ALL_SRAMS``), one address (``CHECK_ADDRESS``) or all
(``CHECK_ALL_ADDRESSES``), one element (``CHECK_ELEMENT`` 1 to 5) or all
(``CHECK_ELEMENT`` 0), and the solid background (``CHECK_SOLID``), the
checkerboard background (``CHECK_CHECKER``) or both. Every read that
matches the selection then fails on a good memory in all 32 bits. A
``CHECK_SRAM`` value
of 12 to 15 selects no SRAM unless ``CHECK_ALL_SRAMS`` is set, a
``CHECK_ELEMENT`` of 6 or 7 selects no element, and with neither
background bit set no read is inverted.

On a good memory the self-check therefore makes every bit of a collar's
compare fail, each fail flag rise alone, and the record take every value
of its SRAM, address, element and background fields. The failing bits
come from the collar's compare, so a record of 0xFFFFFFFF shows each bit
of the recorded collar's compare (a compare bit stuck at 0 reads 0 there).
It cannot make two collars fail in one read with different bits, so the
choice of the lowest-numbered SRAM among several is seen only with a real
fault (or a fault in a simulation model) in one SRAM and the self-check in
another.

Fail flags and first-fail record
--------------------------------

Each collar compares every word that its SRAM returns for a BIST read with
the word that it expects, bit by bit. A difference in any bit sets that
SRAM's fail flag, which stays set until the next accepted start or
``rst_tp_n``. The first read of a run that fails in any SRAM is recorded:
the SRAM (the lowest-numbered one if several fail in the same read), the
address, the March element (1 to 5), the background (0 solid, 1
checkerboard) and the failing bits (the bitwise difference that the
collar's compare found). The record is not changed by later fails in the
same run. The word read is the failing bits XOR the word that the recorded
SRAM expected, inversion by the self-check included, and is given beside
them. If several SRAMs fail in the same read, the failing bits are the OR
of their differences, and the word read is computed from that OR; with
one failing SRAM both are exact. ``FAIL`` is set with the record.

A fail flag and the record take their values two ``clk_tp`` edges after
the read data register takes the word, so they are settled when ``DONE``
rises.

Faults detected
---------------

The collar compares the read data register, which takes the SRAM's output
directly, so a run tests each SRAM's cells, the macro's functional input
and output pins, the select in front of those pins, the delay cells that
hold them, and the read data register, through these paths:

* write port: ``A_ADDR`` and ``A_DIN`` from the select, and ``A_MEN`` and
  ``A_WEN`` (one net) from an OR with the function's enable, through the
  hold cells;
* read port: ``B_ADDR`` from the select, ``B_MEN`` and ``B_REN`` (one net)
  from an OR with the function's enable, and ``B_DOUT`` into the read data
  register.

The function's enables are low while a run is busy, because a run starts
only with no link taken, so an OR serves the enables and keeps a mux off
the write enable path.

March C- detects, in each SRAM and in either background: a cell stuck at 0
or at 1; a transition fault in either direction; address decoder faults on
either port in which two addresses reach one row or one address reaches
two rows, and a write address that reaches no cell; and coupling faults
(inversion, idempotent and state) between cells of different words, among
them neighbouring rows. Inside one word, every write after element 0
writes the complement of the word, so every bit changes together. State
coupling between two bits of one word is detected when the bits are held
at different values, which the checkerboard background gives for bits
whose numbers differ in parity. Inversion and idempotent coupling inside a
word is detected only where element 0 of the checkerboard background
raises the aggressor and leaves the victim (the bits of one parity rise
over the zeros of the solid background), and is not claimed otherwise. An
input pin stuck at 0 or 1 behaves as a fault of the array: an address bit
as two addresses of its port that reach one row, a data bit as a cell
stuck in that bit of every word, an enable stuck inactive as a port that
never acts. An enable stuck active is not claimed, since the collar
observes no read in a cycle without one. Faults that need a pause (data
retention) are not targeted. The macro's own BIST pins and its BIST
multiplexer stay tied off and are not tested. The run tests the select's
test input and its output; its functional input is tested by the function
only, since the SRAM input pins are not observed in capture either. Under
``scan_mode`` the enables are held low behind the select.

Rules
-----

* Start condition. A write of ``BIST_CONTROL`` is a start request. It is
  accepted only when no run is busy and the set of links taken at the last
  common start, lost links included, is empty: after a resync written with ``LINK_ENABLE`` at 0,
  until the next resync or ``rst_tp_n``. After ``rst_tp_n`` every link is
  taken (``LINK_ENABLE`` resets to 0xFFF), so a start needs that resync
  first. A write of
  ``LINK_ENABLE`` alone takes effect at the next resync and so does not
  make a start possible. A refused start ends with ``PSLVERR``, changes
  nothing, and a run that is busy goes on. The ``clk_tp`` side decides from
  ``BUSY`` in the cycle in which it takes the access: a start or a resync
  taken at or after the edge at which ``BUSY`` falls is served.
* During a run, a start and a ``CONTROL`` write with ``RESYNC`` set are
  refused with ``PSLVERR`` and change nothing (``LINK_ENABLE`` is not
  written either). A ``CONTROL`` write without ``RESYNC`` is performed: it
  changes ``LINK_ENABLE``, which takes effect at the next resync.
  Every other access behaves as without a run; reads of the BIST
  registers show the run as it stands.
* While a run is busy and until the next resync, no link is taken, so the
  links' words are dropped, the streams stay invalid, and the tiles see no
  valid word. The BIST owns both ports of every SRAM while it is busy.
* ``rst_tp_n`` during a run aborts it and clears ``BUSY``, ``DONE``, the
  fail flags, the record and ``BIST_CONTROL``; the SRAMs hold undefined
  data. The links then start as after any reset, and no word written by
  the BIST reaches a tile, since a slot is read only after a link has
  written it.
* ``presetn`` alone does not stop a run or change its status. A start
  write that ``presetn`` withdraws is performed if ``clk_tp`` had taken it
  and not otherwise (``presetn`` alone); the status shows which.
* After a run the SRAMs hold test data and the read data registers hold
  test words. Traffic needs a resync with the links enabled, as after any
  change of ``LINK_ENABLE``; from that common start on the outputs are as
  without a run, at any lead.
* Under ``scan_mode`` every SRAM's enables are held low, whatever the
  BIST's state. A run during which ``scan_en`` or ``scan_mode`` is high
  gives no result (its status is undefined), and after any cycle with
  either high both resets are required (Scan and test), which clear the
  BIST.
* At the ports, ``DONE`` is set at the latest 5,636 ``clk_tp`` cycles after
  ``PREADY`` of the start write and never earlier than 5,636 cycles after
  its setup phase began; the start edge itself is inside the handshake.
