===========
Release 1.4
===========

Release 1.4 decides hits where the link words arrive. On release 1.3's
simulated activity idle drew 21.9% of full load against the
specification's 16%, and 25% occupancy 47.7% against 45%, because every
link word, pedestal noise and all, went through the input register, the
SRAM, the read data register and across the die before the lanes dropped
it. Those units drew 25.3 mW of the 33.1 mW at idle (record "Release
1.3"). The top now keeps a copy of the 96 thresholds, compares each sample
as it arrives, and passes a sample that is not a hit on as 0. The tile is
unchanged, bit for bit.

The change
----------

Each link (``tpg_link_in``) has:

* its towers' eight thresholds (64 flops), loaded from the held write data
  at the edge that loads the configuration bus register, reset to 8, behind
  a link gate and one gate per channel;
* a 2-bit arrival depth count, which selects each sample's threshold before
  the sample arrives (specification, Alignment);
* two 8-bit compares, whose hits enable the input register's two halves and
  are registered beside them. A half loads only a hit, and its registered
  hit masks it to 0 on the way to the holding registers and the SRAM, so at
  idle the halves keep their last hit, their clocks stop and zeros go on.

The holding registers' gates are split by half and open only for a nonzero
sample. The read data register stays gated by valid alone (review row P3).
The configuration block sends each link its own write strobe, decoded from
a second copy of the held address in the APB slave. No pipeline stage was
added: latency stays 21 cycles, 23 and 22 at leads of 256 and 255 (bench
``test=workload``, ``test=lead``).

Where it sits. The copies, the arrival counts, the registered hits, the
compares, the input gates and the threshold gates are held in the link
strip west of the SRAMs, with the link ports' buffers and every buffer
beside the strip that serves only it (``flow/top/link_strip.tcl``,
``flow/top/strip_followers.tcl``). The input and holding registers stay in
the pair channels and the spine, as in release 1.3. The strip holds 4,328
cells in the final layout.

Zeroing before the input register was built first and dropped: the compare,
the zeroing and a wire of up to 1 mm to the registers stood on the port
path, and with the delay cells that hold at the ports needs it missed setup
by 0.44 ns at global route; holding the registers in the strip instead
crowded the pair channels with their outputs.

Threshold writes
----------------

A write that lowers a threshold cannot reach words that already wait in a
leading link's SRAM, since the top judged them against the old value. The
specification (Writes while traffic runs) now makes such a tower exact from
the third output frame after ``PREADY`` or from the first output frame
whose words all arrived after ``PREADY``, whichever is later; a later write
to the channel does not end that span, and a write that ``presetn``
withdraws is bounded from ``presetn``'s rise. Raising a threshold, or
writing it unchanged, keeps the old rule. The interface description's
offset table gives the top's copy an offset of 0 counted at the west ports.

The top testbench changes only in its write window, for threshold-lowering
``GAIN`` writes: the window closes no earlier than the first output frame
whose words all arrived after ``PREADY``, and the written tower may hold
undefined frames until then. ``git diff 2e6e306 -- tb/tpg_tb.sv``, whole::

    diff --git a/tb/tpg_tb.sv b/tb/tpg_tb.sv
    index b1de721..1af0d12 100644
    --- a/tb/tpg_tb.sv
    +++ b/tb/tpg_tb.sv
    @@ -184,6 +184,7 @@ module tpg_tb;
         int          window_undefined [TOWERS];
         int          window_frames_after;
         longint      window_ready_cycle;
    +    bit          window_lowered;
         config_t     window_old_cfg;
         config_t     window_new_cfg;
     
    @@ -458,7 +459,8 @@ module tpg_tb;
                 return expected;
             if (observed == tower_word(in, window_old_cfg, tower) || observed == tower_word(in, window_new_cfg, tower))
                 return observed;
    -        if (window_undefined[tower] < 2 && observed[31:24] == expected[31:24] && observed[22:19] == expected[22:19]) begin
    +        if ((window_undefined[tower] < 2 || window_lowered) && observed[31:24] == expected[31:24]
    +            && observed[22:19] == expected[22:19]) begin
                 window_undefined[tower]++;
                 return observed;
             end
    @@ -508,10 +510,11 @@ module tpg_tb;
                 output_stopped = 1;
             end
     
    -        // Write windows close with the third output frame after PREADY
    +        // Write windows close with the third output frame after PREADY, and a lowered threshold's window
    +        // not before the first frame whose words all arrived after PREADY
             if (window_open && window_ready && word0_cycle > window_ready_cycle) begin
                 window_frames_after++;
    -            if (window_frames_after >= 3)
    +            if (window_frames_after >= 3 && !(window_lowered && arrived_before(full_number, window_ready_cycle)))
                     window_open = 0;
             end
     
    @@ -793,10 +796,21 @@ module tpg_tb;
             return is_channel_address(addr) || is_window_address(addr) || addr == ADDR_FINISH;
         endfunction
     
    +    // Whether a word of the frame on an enabled link that delivered it arrived at or before the cycle
    +    function automatic bit arrived_before(longint number, longint at);
    +        for (int l = 0; l < LINKS; l++)
    +            if (epoch_enable[l] && frame_delivered(l, number) && link_start[l] + 4*number <= at)
    +                return 1;
    +        return 0;
    +    endfunction
    +
         function automatic void open_write_window(logic [15:0] addr, logic [31:0] data);
             window_old_cfg = cfg_model;
             window_new_cfg = cfg_model;
             register_write(window_new_cfg, addr, data);
    +        window_lowered = is_channel_address(addr) && addr[3:2] == 2'(WORD_GAIN)
    +                         && window_new_cfg.channel[channel_of(addr)][WORD_GAIN][23:16]
    +                            < window_old_cfg.channel[channel_of(addr)][WORD_GAIN][23:16];
             for (int t = 0; t < TOWERS; t++) begin
                 window_towers[t] = is_channel_address(addr) ? channel_of(addr) / 4 == t : 1'b1;
                 window_undefined[t] = 0;

``make window-fault`` runs the top bench on a design whose copy takes each
write 24 cycles late, so that a lowered threshold is still applied a frame
or more past the window: ``test=lanes`` fails at seeds 31 and 33 (tower 23
of frame 3783, tower 14 of frame 2434) and passes on the design. The fault
shows only where a sample of the written channel has a code between the two
thresholds in those frames, which the bench's traffic gives at 2 of seeds 1
to 49; the directed bench catches the same fault in 15 of its cases.

Tests
-----

* The top bench, all nine runs, passes with the new window; the locked tile
  bench and the lane-gate bench pass unchanged (sign-off bench check, ``make
  tile-hits``).
* The directed bench (``make suppress``, ``tb/top/tpg_suppress_tb.sv``,
  record "Directed bench of the arrival compare"), written from the
  specification by another author than the RTL's, checks every SRAM write
  against the top's copy (every non-hit 0, every hit unchanged, thresholds
  0, 1, 254, 255, codes 0, 1, 254, 255 and at the threshold), the review's
  write cases against the model from the first exact frame at leads of 0,
  6, 254, 255 and 256 and every frame phase of ``PREADY``, lost, disabled
  and unstarted links, resync and ``rst_tp_n`` alone, and the new gates: 27
  cases pass. Its planted faults all fail it (``make suppress-faults``):
  suppression off, the copy updated one write late, the depth select off by
  one, a gate stuck open, the 24-cycle-late copy and the three surviving
  mutants below. It found two faults of the first RTL and one gap in the
  specification (review rows K2 and K13).
* Mutants at the top (sign-off ``mutants``, ``make check-top``) pass the
  bars, 2 of 2 items, with three survivors that the top bench cannot see:
  link 5's hit stuck at 1, which the lanes' own compare hides; link 9's
  second holding gate open with nothing held; link 11's first holding half
  closed over a held hit. The sign-off's harness reads the design flat and
  cannot run the directed bench, so each survivor is a planted fault of the
  directed bench, which fails on each (review row K15).

Layout
------

The change was judged at global route against release 1.3 rebuilt (the
clean build of 2e6e306). The first layouts failed to route; the causes and
fixes in order, all on the top's flow:

========================================  =====================  =====================  ===================
trial (top flow)                          first global routes    after repair at        outcome
                                          over capacity          global route
========================================  =====================  =====================  ===================
release 1.3 rebuilt                       64,291 on 22,127       2,387 on 1,664         +0.18 ns
                                          edges                  edges
copies placed freely                      169,936 on 62,901      \-                     route failed; the
                                                                                        copies spread over
                                                                                        the die
copies and arrival counts in the strip    134,033 on 48,384      \-                     failed; compares
                                                                                        placed east, 64
                                                                                        wires a link along
                                                                                        the channels
compares taken into the strip (the        103,918 on 36,338      \-                     failed; the strip
strip is a fence)                                                                       is a fence, so the
                                                                                        port buffers stood
                                                                                        east of it
port buffers in the strip                 86,597 on 32,083       6,739 on 4,140         failed
half gates beside their registers         73,345 on 30,368       6,228 on 3,468         failed
cells that serve only the strip held      67,773 on 27,281       9,676 on 5,487         -2.18 ns (shared
in it (scan enable tree)                                                                decode gate, 2.3 mm
                                                                                        unbuffered), -0.44
                                                                                        ns (port path)
zeroing behind the input register,        71,129 on 30,599       9,706 on 5,567         +0.09 ns, -0.56 ns
repeaters over 1.5 mm                                                                   after the ECO
                                                                                        (shared decode)
second address copy for the links'        73,985 on 34,409       10,892 on 6,193        -0.67 ns, router
decode                                                                                  and antenna
                                                                                        violations
the same without repeaters                71,471 on 32,358       7,022 on 4,735         -0.07 ns after the
                                                                                        ECO, capacitance
                                                                                        misses
address copy held in the strip, two ECO   88,494 on 45,300       6,770 on 4,042         +0.15 ns after two
rounds                                                                                  ECO rounds, slew
                                                                                        2.67 ns against
                                                                                        2.51 ns
followers only within 50 um of the        71,724 on 31,460       2,950 on 1,899         +0.10 ns; +0.13 ns
strip, repeaters over 1 mm, two ECO                                                     after two ECO
rounds (kept)                                                                           rounds (kept)
========================================  =====================  =====================  ===================

Overflow is in tracks on gcell edges, setup at the slow corner in the
flow's figures. Two causes ran through most trials. The strip is a fence,
so every cell outside its group, port buffers and repair buffers among
them, was legalized east of it and every net into it crossed its edge
twice; and synthesis, which is flat, shared the tower decode between the
configuration block and the links, so that one gate placed between them
slowed both (a per-link strobe in the RTL changed nothing in the netlist,
and the second address copy did). Pulling whole buffer chains into the
strip then took the repeaters off long wires from the east, which is why
followers are taken only from beside the strip. Repeaters over 700 um
(instead of 1,000) left 12 router violations; without repeaters a long
wire from the APB slave broke a flop's capacitance limit. One ECO round
left slew, capacitance and setup misses on nets that its own rerouting
lengthened, so the ECO stage now repairs twice on the routed wires.

Power
-----

Routed layouts of release 1.4 (team build of d2bcae6, the layouts of the
release), cells and clock tree in mW, SRAMs apart, against release 1.3's
routed layouts by the same method (``make power-routed``, ``make
power-corners``, ``make power-routed-propagated``):

==========  ==========  ========  ========  =======  ==========  ==========  ===============
method      corner      full      partial   idle     partial of  idle of     release 1.3
                                                     full        full        (partial, idle)
==========  ==========  ========  ========  =======  ==========  ==========  ===============
simulated   slow        130.26    56.71     19.52    43.5%       15.0%       47.9%, 22.2%
simulated   typical     154.87    67.25     23.13    43.4%       14.9%       47.7%, 21.9%
simulated   fast        186.42    80.55     27.54    43.2%       14.8%       47.3%, 21.5%
propagated  slow        226.87    78.45     22.82    34.6%       10.1%       36.3%, 12.7%
propagated  typical     267.72    92.64     26.99    34.6%       10.1%       36.2%, 12.7%
propagated  fast        324.65    111.59    32.11    34.4%       9.9%        36.0%, 12.4%
==========  ==========  ========  ========  =======  ==========  ==========  ===============

Both ratios are under the specification's limits (16% and 45%) at every
corner by both methods; idle misses this project's target of 14% by 1.4
mW (listed in ``signoff/pending``). Every report pin takes its activity
from the simulation in each window (100.0%). The SRAMs, apart, draw 109.60
/ 108.22 / 107.08 mW (full, partial, idle) at the typical corner against
109.60 / 109.33 / 108.92 mW in release 1.3: their data pins no longer
switch with the noise, and each still takes a write and a read every
cycle. Slow 91.88 / 90.85 / 90.01 mW, fast 140.57 / 137.84 / 135.59 mW.

At global route, where the change was judged (``make power-estimate
POWER_STAGE=groute``, typical, simulated), release 1.3 rebuilt gave 147.64
/ 70.10 / 32.06 mW (47.5%, 21.7%) and the layout of e183927, the release's
before its repeaters were sized up, 150.13 / 64.58 / 21.70 mW (43.0%,
14.5%). The sized repeaters and the clock tree that came with them cost
0.7 mW at idle on the routed layout (14.6% on e183927's routed layout,
14.9% on the release's).

By unit, typical corner, simulated activity, mW (``make power-methods``;
release 1.3 from its record):

=================================  ===============  ===============  ==============
unit                               full, 1.3/1.4    25%, 1.3/1.4     idle, 1.3/1.4
=================================  ===============  ===============  ==============
tile: lane L0                      8.03 / 8.03      4.99 / 3.44      3.37 / 0.80
tile: lanes L1 to L7               96.51 / 96.47    27.09 / 27.08    0.65 / 0.65
tile: lane hit tags                3.19 / 3.19      3.58 / 3.27      1.08 / 0.64
tile: other (gates, tags, config)  4.21 / 4.21      3.42 / 3.42      2.88 / 2.88
top: link receive and SRAM write   19.62 / 22.96    18.58 / 16.88    16.96 / 12.28
top: link SRAMs' pins and clocks   3.63 / 4.04      3.36 / 2.58      2.94 / 1.30
top: tile inputs                   1.16 / 1.34      1.06 / 0.75      0.90 / 0.28
top: tower finishing               10.11 / 9.80     6.14 / 5.94      1.46 / 1.43
top: stream output                 3.56 / 3.60      2.70 / 2.76      1.68 / 1.76
top: other (align, config, scan)   1.26 / 1.22      1.19 / 1.16      1.16 / 1.10
total, cells and clock tree        151.29 / 154.87  72.10 / 67.25    33.09 / 23.13
=================================  ===============  ===============  ==============

At idle the units that carried the raw word (link receive, the SRAMs'
pins, the tile inputs, L0 and the hit tags) fell from 25.3 to 15.3 mW. In
the links' receive unit the data flops fell from 7.78 to 2.40 mW and their
clock leaves from 3.66 to 1.87 mW; what is left there is the read data
registers, clocked by valid (review row P3), the write counters, the hold
buffers on the ports' data paths, which still switch with the noise, the
arrival counts and registered hits, which run every cycle, and the clock
tree to the new gates (0.85 to 1.60 mW).

Full load rose by 3.58 mW (151.29 to 154.87). The change's own cells, the
copies, arrival counts, registered hits, compares and threshold gates in
the strip with the buffers that serve them, and the added half gates,
draw about 2.0 mW at full load (summed from the routed power report by
instance); the clock tree, which now reaches 48 more gates and 60 more
ungated flops, grew from 4.07 to 5.24 mW; the remaining 0.4 mW is hold
buffers and logic on the links' new paths. Nothing was added to full
load to move a ratio.

Timing on the new paths
-----------------------

Flow figures on the final layout with fill (the flow's extraction times
1.12 at the slow corner and 0.88 at the fast one), worst endpoint of each
group:

==============================================  ==========  =========
endpoints                                       setup, ns   hold, ns
==============================================  ==========  =========
registered hits (port, threshold select,        +0.17       +0.23
compare)
input half gates' enables (the same)            +0.14       +0.30
input registers (port)                          +0.88       +0.18
threshold copies (held write data, bounded      +1.14       \-
to one ``clk_tp`` period)
threshold link gates (write strobe)             +1.71       +1.04
threshold channel gates (address copy)          +0.13       +0.92
arrival depth counts                            +0.53       +0.24
holding registers (masked word)                 +0.16       +0.13
holding half gates                              +0.45       +0.39
SRAM write data                                 +0.61       +0.10
configuration bus address                       +4.34       \-
==============================================  ==========  =========

The port paths through the compare are the tightest new paths, as the
plan expected, with the compares held beside the ports. The sign-off and
flat timing figures are in the release runs below.

Release runs
------------

The release commit is 33ef7e5. The sign-off record of the layouts
(``runs/signoff.csv``, written by ``signoff run --record`` on the team
build: top 30 items, SIGNOFF PASS, setup +0.337 ns, hold +0.112 ns) came
in with 8da5a19; 33ef7e5 adds to it documents and the re-based planted
fault ``suppress_copy_late``, which CI had found failing to apply on
8da5a19. A clean clone of d2bcae6 built both levels (``make synth
tile-final top-final``, 9 minutes on six threads), was fast-forwarded to
8da5a19 and ran ``make signoff`` (42 minutes on eight threads). Its GDS
are the team build's bit for bit (tile d9b2d32d5a84, release 1.2's; top
a8a1f74ddd97).

* Sign-off: SIGNOFF PASS ``tpg_tile`` (28 items) and ``tpg_top`` (31
  items, lock, levels, goals and record included). Top setup +0.337 ns,
  hold +0.112 ns (release 1.3 +0.275 / +0.117 ns); tile +0.486 / +0.113
  ns; static drop 0.178% at the top; top cell area 807,524 um2 (705,965).
* Own checks, all run (``make -k``): flat timing with fill +0.110 / +0.082
  ns (func) and +0.127 / +0.078 ns (shift), clock spread 0.258 / 0.200 ns
  (slow / fast, bound 0.3), TopMetal2 spacing, the hand-off read-back in
  twelve sessions (tile func +0.124 / +0.093 ns, top func +0.110 / +0.100
  ns, top shift +0.134 / +0.074 ns), the LEF antenna figures (480 and 748
  pins), scan shift through 4 and 21 chains, the four-state check, the
  floorplan check, gating share 98.0%, the glitch power (``u_tile_0``
  lanes 26.20 to 32.05 mW at full load, +22.3%; 0.37 mW at idle either
  way), the propagated ratios at all three corners, and every planted
  fault of these checks. The simulated ratios meet both limits at every
  corner, and the check fails on the 14% idle target at all three, so
  ``make signoff`` ends with an error, as listed.
* ``signoff run --release`` on the clean build at 33ef7e5: SIGNOFF PASS ``tpg_tile`` (28 items, the lock included)
  and ``tpg_top`` (31 items, lock, die-area goal and record included), excerpts in ``runs/signoff/*_release.txt``.
* The kit's extra DRC rules on the top's filled GDS (a build-folder copy of
  the configuration with ``extra_rules`` set, ``--only drc``, four cores,
  on the team build, whose GDS is the release's): 862 rules and density,
  no error, 1,298 s, with the tile as a black box that passed in its own
  sign-off.
* ``make strict-antenna`` on the same GDS: PASS, no gate on a port net
  over 150; worst ratio on the die 199.6 (Metal4), 1,480 markers over 150,
  all inside the tile or off port nets (19 minutes, one core). The surveys
  at 100 and 50 that name the worst port net were not repeated.
* CI (``.ci/run`` from a clean clone with an empty home folder): failed on
  8da5a19 after 1,175 s, because ``suppress_copy_late`` no longer applied
  to the RTL (the target stops on a patch that fails, as it must); passed
  on 33ef7e5 in 1,298 s and on fcbe27e (this record and the README) in
  1,206 s.

Not checked
-----------

* The 14% idle target: idle is 14.9% (typical). What is left over the
  target is the clock tree and gates that run every cycle and the links'
  receive path (port hold buffers that still switch with the noise, the
  arrival counts and registered hits, the new gates' clock pins); no
  change was tried for the last 1.4 mW.
* The top bench's write window was shown to fail a design that applies a
  lowered threshold a frame too long at only 2 of 49 seeds of
  ``test=lanes``; the directed bench catches that design in 15 cases.
* The sign-off's mutants cannot run the directed bench, so its three
  survivors stay survivors there; they are caught only as planted faults
  of the directed bench.
* A write withdrawn by ``presetn`` is covered by the directed bench alone;
  the top bench's ``presetn`` cases write other registers.
* The new layout was judged on one placement each; the trials above
  differed by up to 0.8 ns at global route from small changes, so the
  figures carry that spread.
* Glitch power at the top, and the full load with every glitch counted
  (``signoff/pending``).
* Power with each corner's own timing in the activity; all corners use the
  same zero-delay activity.
