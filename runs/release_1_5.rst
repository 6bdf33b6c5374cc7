===========
Release 1.5
===========

Release 1.5 makes the block testable in production. The twelve SRAMs had no
test path: their BIST pins were tied off, scan holds them disabled, and the
function cannot observe a cell through the lanes' arithmetic. The capture
mode (``scan_mode`` 1, ``scan_en`` 0) had no constraints, so the paths that
only ``scan_mode`` opens were timed nowhere. The top now has a memory BIST
that tests every SRAM through its functional pins, and the capture mode is
signed off. The trigger function, its latency and its throughput do not
change, and the tile is unchanged.

The change
----------

One controller (``tpg_bist_ctrl``, in ``u_align``) runs March C- over the
twelve SRAMs at once, solid background first and checkerboard second, one
operation a cycle, 5,636 ``clk_tp`` cycles a run (specification, Memory
test). Each link has a collar (``tpg_bist_collar``, in ``tpg_link_in``)
that registers the controller's broadcast, drives its SRAM through the
wrapper, compares the read data register with the expected word and sends
back a fail bit and, in the cycle after, its failing bits. The SRAM wrapper
(``tpg_sram_2p``) selects the test's address and data ahead of the hold
cells and ORs the enables with the function's, which are low during a run;
the ``scan_mode`` hold stays behind both. The macros' own BIST pins stay
tied off. On the trigger path only two things changed: the read data
register's gate opens for a test read, and the collar compares that
register ahead of the disabled-link mask (review row B1).

The configuration block decodes four registers at 0x0040 to 0x004C
(interface, Memory test registers). It refuses a start while a run is busy
or while any link was taken at the last common start (review row B2), and a
resync while a run is busy; the refusal returns with the acknowledge and
ends the access with ``PSLVERR`` (a new qualified crossing,
``u_config.refused``). Reads of the test registers take the tile read's
path and wait states.

What changed on the way, each found at the trial layouts:

* The first-fail record first took a priority among collars (only the
  lowest-numbered failing collar sent its bits). The chain of fail bits
  along the column and the OR back missed setup by 0.62 ns at global route.
  The record now keeps the OR of the failing collars' bits and names the
  lowest-numbered SRAM (review row M1).
* A per-bit self-check (a 32-bit mask to every collar, 64 wires along the
  column and 768 gates) was dropped: the record's failing bits come from
  the collars' compares, so one self-check with the whole word inverted
  shows every compare bit. The synthesis area of the change fell from
  59,566 to 46,330 um2.
* The SRAM enables first went through the select as well; the write enable
  is the top's tightest path, and the mux there cost 0.75 ns at global
  route. They are ORed instead.
* The start strobe is registered once more in the controller before it
  fans out, the reads use one strobe per register (a shared copy of the
  held address had cost 0.72 ns on the configuration read data), and the
  self-check's SRAM selects are decoded into registers at the start.
* A collar first ANDed its failing bits with its fail bit. Every collar
  compares in the same cycle, so the AND was redundant: the directed
  bench's planted fault that removed it was caught by no case, and the AND
  was taken out (384 cells).

Model and testbench
-------------------

The reference model changed only in its register map. The top testbench
keeps every line of release 1.4 and adds the memory test registers to its
register run and a run ``test=bist``. ``git diff 33ef7e5 -- model/
tb/tpg_tb.sv``, whole, is in ``runs/release_1_5/bench_model.diff``
(written by that command at the release commit).

Tests
-----

* The top bench, ten runs, passes: the nine runs of release 1.4 unchanged
  and ``test=bist``, written from the specification by another author than
  the RTL's. ``test=bist`` refuses starts while links are taken (the
  power-on state, ``LINK_ENABLE`` written 0 without a resync, a taken link
  that is lost) with traffic exact against the model around them, runs the
  test on good memories (every flag clear, ``DONE`` in time; ``FIGURE
  bist_cycles 5658``, from ``PREADY`` of the start to ``PREADY`` of the
  first status read with ``DONE``, reads every 10 ``pclk`` cycles),
  self-checks one SRAM at the first, a middle and the last address in each
  background and in each element, all SRAMs, SRAM numbers above 11, no
  element and no background, checks the record field by field, refuses a
  second start and a resync in a run and accepts a ``CONTROL`` write
  without ``RESYNC``, aborts a run with ``rst_tp_n``, withdraws starts by
  ``presetn`` in each of the first four access cycles, and ends with
  traffic after a run and a resync exact against the model. Its register
  run checks the new registers' reset values, read-back, refusals and wait
  states. The locked tile bench, the model check package and the lane-gate
  bench pass unchanged.
* The directed bench (``make bist``, ``tb/top/tpg_bist_tb.sv``, in CI),
  written from the specification by another author than the RTL's, drives
  only the top's ports and replaces the SRAM macro with a model of the
  project's own (``tb/top/tpg_sram_fault_model.sv``) that carries one fault
  in one SRAM. It predicts every flag and the record by running March C-
  on the faulty arrays with the run's schedule, checks every SRAM operation
  against the schedule, and checks every access's wait states. 46 cases
  pass; the fault table is below. Its planted faults all fail it (``make
  bist-faults``): the compare stuck to pass, the checkerboard never
  selected, an address counter bit stuck, a fail flag that is not sticky,
  the flags of SRAMs 4 and 5 swapped, the select stuck on the functional
  side, the record taken again at every fail, and ``scan_mode`` no longer
  holding the enables low.
* The planted faults of the arrival compare's directed bench were rebased
  on the changed files and are all caught (``make suppress-faults``).

Fault table of the directed bench
---------------------------------

Each case resets, resyncs with every link disabled, starts a run and waits
for ``DONE``; the bench predicts the flags and the record from its own
March C- on the faulty arrays and compares them field by field. The table
gives each case's fault and the record read back, which equalled the
prediction in every case (``make bist`` at the release commit, 46 cases,
7.6 s).

===============================  ============================================================  ======================================================================
case                             fault                                                         record read back (equal to the prediction)                            
===============================  ============================================================  ======================================================================
``good``                         no fault                                                      no fail, flags 000
``stuck0_first``                 SRAM 0 address 0 bit 5 stuck at 0                             flags 001, SRAM 0, element 2, solid, address 0, bits 00000020, word
                                                                                               ffffffdf
``stuck0_middle``                SRAM 1 address 128 bit 31 stuck at 0                          flags 002, SRAM 1, element 2, solid, address 128, bits 80000000, word
                                                                                               7fffffff
``stuck0_last``                  SRAM 2 address 255 bit 16 stuck at 0                          flags 004, SRAM 2, element 2, solid, address 255, bits 00010000, word
                                                                                               fffeffff
``stuck1_first``                 SRAM 3 address 0 bit 0 stuck at 1                             flags 008, SRAM 3, element 1, solid, address 0, bits 00000001, word
                                                                                               00000001
``stuck1_middle``                SRAM 4 address 128 bit 14 stuck at 1                          flags 010, SRAM 4, element 1, solid, address 128, bits 00004000, word
                                                                                               00004000
``stuck1_last``                  SRAM 5 address 255 bit 27 stuck at 1                          flags 020, SRAM 5, element 1, solid, address 255, bits 08000000, word
                                                                                               08000000
``rise_first``                   SRAM 6 address 0 bit 9 cannot rise                            flags 040, SRAM 6, element 2, solid, address 0, bits 00000200, word
                                                                                               fffffdff
``rise_middle``                  SRAM 7 address 128 bit 20 cannot rise                         flags 080, SRAM 7, element 2, solid, address 128, bits 00100000, word
                                                                                               ffefffff
``rise_last``                    SRAM 8 address 255 bit 3 cannot rise                          flags 100, SRAM 8, element 2, solid, address 255, bits 00000008, word
                                                                                               fffffff7
``fall_first``                   SRAM 9 address 0 bit 30 cannot fall                           flags 200, SRAM 9, element 3, solid, address 0, bits 40000000, word
                                                                                               40000000
``fall_middle``                  SRAM 10 address 128 bit 1 cannot fall                         flags 400, SRAM 10, element 1, solid, address 128, bits 00000002, word
                                                                                               00000002
``fall_last``                    SRAM 11 address 255 bit 12 cannot fall                        flags 800, SRAM 11, element 1, solid, address 255, bits 00001000, word
                                                                                               00001000
``decoder_first``                SRAM 11 address 0 reaches the row of address 1                flags 800, SRAM 11, element 1, solid, address 1, bits ffffffff, word
                                                                                               ffffffff
``decoder_middle``               SRAM 0 address 128 reaches the row of address 136             flags 001, SRAM 0, element 1, solid, address 136, bits ffffffff, word
                                                                                               ffffffff
``decoder_last``                 SRAM 5 address 255 reaches the row of address 127             flags 020, SRAM 5, element 1, solid, address 255, bits ffffffff, word
                                                                                               ffffffff
``word_coupling_first``          SRAM 2: when address 0 bit 4 holds 1, it sets to 1 address 0  flags 004, SRAM 2, element 1, checkerboard, address 0, bits 00000080,
                                 bit 7                                                         word 555555d5
``word_coupling_middle``         SRAM 8: when address 128 bit 31 holds 0, it sets to 0         flags 100, SRAM 8, element 2, checkerboard, address 128, bits
                                 address 128 bit 0                                             00000001, word 55555554
``word_coupling_last``           SRAM 10: when address 255 bit 10 holds 1, it sets to 1        flags 400, SRAM 10, element 1, checkerboard, address 255, bits
                                 address 255 bit 21                                            00200000, word 55755555
``word_coupling_even_first``     SRAM 3: when address 0 bit 2 holds 1, it sets to 1 address 0  no fail, flags 000
                                 bit 6                                                         
``word_coupling_even_middle``    SRAM 6: when address 128 bit 17 holds 0, it sets to 0         no fail, flags 000
                                 address 128 bit 31                                            
``word_coupling_even_last``      SRAM 9: when address 255 bit 8 holds 1, it sets to 1 address  no fail, flags 000
                                 255 bit 0                                                     
``word_coupling_even_opposite``  SRAM 1: when address 128 bit 12 holds 1, it sets to 0         flags 002, SRAM 1, element 2, solid, address 128, bits 00004000, word
                                 address 128 bit 14                                            ffffbfff
``word_coupling_idempotent``     SRAM 7: when address 0 bit 2 rises, it sets to 1 address 0    flags 080, SRAM 7, element 1, checkerboard, address 0, bits 00000200,
                                 bit 9                                                         word 55555755
``row_coupling_first``           SRAM 4: when address 0 bit 3 rises, it sets to 0 address 1    flags 010, SRAM 4, element 4, solid, address 1, bits 00000008, word
                                 bit 3                                                         fffffff7
``row_coupling_middle``          SRAM 7: when address 129 bit 25 falls, it inverts address     flags 080, SRAM 7, element 3, solid, address 128, bits 04000000, word
                                 128 bit 26                                                    04000000
``row_coupling_last``            SRAM 1: when address 254 bit 18 holds 0, it sets to 1         flags 002, SRAM 1, element 1, solid, address 255, bits 00040000, word
                                 address 255 bit 18                                            00040000
``pin_a_address0``               SRAM 6 A_ADDR[0] stuck at 1                                   flags 040, SRAM 6, element 1, solid, address 0, bits c4f724fa, word
                                                                                               c4f724fa
``pin_a_address7``               SRAM 10 A_ADDR[7] stuck at 0                                  flags 400, SRAM 10, element 1, solid, address 128, bits f9dbfdc5, word
                                                                                               f9dbfdc5
``pin_b_address3``               SRAM 2 B_ADDR[3] stuck at 1                                   flags 004, SRAM 2, element 3, solid, address 247, bits ffffffff, word
                                                                                               ffffffff
``pin_b_address6``               SRAM 9 B_ADDR[6] stuck at 0                                   flags 200, SRAM 9, element 1, solid, address 64, bits ffffffff, word
                                                                                               ffffffff
``pin_a_data0``                  SRAM 11 A_DIN[0] stuck at 0                                   flags 800, SRAM 11, element 2, solid, address 0, bits 00000001, word
                                                                                               fffffffe
``pin_a_data30``                 SRAM 3 A_DIN[30] stuck at 1                                   flags 008, SRAM 3, element 1, solid, address 0, bits 40000000, word
                                                                                               40000000
``pin_a_enable``                 SRAM 8 A_MEN/A_WEN stuck at 0                                 flags 100, SRAM 8, element 1, solid, address 0, bits 0fe3fe13, word
                                                                                               0fe3fe13
``self_check_one``               no fault                                                      flags 080, SRAM 7, element 3, checkerboard, address 156, bits
                                                                                               ffffffff, word 55555555
``self_check_all``               no fault                                                      flags fff, SRAM 0, element 1, solid, address 0, bits ffffffff, word
                                                                                               00000000
``self_check_no_sram``           no fault                                                      no fail, flags 000
``self_check_no_element``        no fault                                                      no fail, flags 000
``self_check_no_background``     no fault                                                      no fail, flags 000
``two_srams_same_read``          SRAM 6 address 77 bit 13 stuck at 1                           flags 044, SRAM 2, element 1, solid, address 77, bits ffffffff, word
                                                                                               00000000
``two_srams_later_read``         SRAM 9 address 0 bit 5 stuck at 0                             flags 210, SRAM 9, element 2, solid, address 0, bits 00000020, word
                                                                                               ffffffdf
``rules``                        none                                                          flags 020, SRAM 5, element 1, solid, address 58, bits ffffffff, word
                                                                                               00000000
``start_presetn``                none                                                          flags 400, SRAM 10, element 1, checkerboard, address 200, bits
                                                                                               ffffffff, word aaaaaaaa
``start_presetn``                none                                                          flags 400, SRAM 10, element 1, checkerboard, address 200, bits
                                                                                               ffffffff, word aaaaaaaa
``start_presetn``                none                                                          flags 400, SRAM 10, element 1, checkerboard, address 200, bits
                                                                                               ffffffff, word aaaaaaaa
===============================  ============================================================  ======================================================================

Cells of equal parity in one word are not written to different values, so
the three ``word_coupling_even`` cases of a victim that takes the
aggressor's state pass by design (specification, Memory test, Faults
detected); the opposite kind is caught in the solid background.

Layout
------

The change was judged at global route against release 1.4 (its team
build, whose GDS the release's clean build reproduced bit for bit), one
SRAM pair at a time: the overflow over the router's adjusted capacity
summed per pair over its channel, its two SRAMs and the stretch of spine
beside it (``scripts/pair_congestion.py`` on each layout's congestion
report), in edges and tracks.

====  ==================  ==================  ==================  ==================
pair  channel, 1.4        channel, 1.5        spine, 1.4          spine, 1.5
====  ==================  ==================  ==================  ==================
0     115 / 220           225 / 513           1 / 1               0 / 0
1     188 / 415           225 / 709           11 / 14             4 / 4
2     171 / 371           356 / 1,148         26 / 26             86 / 106
3     193 / 414           203 / 442           317 / 677           187 / 233
4     221 / 648           386 / 1,239         13 / 16             20 / 22
5     194 / 530           217 / 505           4 / 5               2 / 2
====  ==================  ==================  ==================  ==================

The pair channels carry the selects, the enable ORs and the read data into
the collars' compares, and their overflow roughly doubled; they route. The
trials on the way, each from synthesis or from the stage that changed
(wirelength and overflow at global route, setup at the slow corner in the
flow's figures):

==============================================  ===========  ==================  ==========  ==============  =================================
trial                                           wirelength   over adjusted       global      after ECO /     outcome
                                                (um)         capacity            route       after fill
==============================================  ===========  ==================  ==========  ==============  =================================
release 1.4 (team build)                        5,044,576    5,296 on 2,724      +0.16       +0.16 / \-      kept in 1.4
first RTL, spine 100 um, placed freely          7,004,064    \-                  \-          \-              global route failed: collars and
                                                                                                             link logic pushed east of the
                                                                                                             tiles, the controller beside the
                                                                                                             configuration block
controller in the link strip                    7,432,805    \-                  \-          \-              global route failed
placement density 0.68 and 0.74                 7.68 M       \-                  \-          \-              failed, the same spread
spine 150 um, controller in the strip           6,375,997    18,515 on 7,988     \-          \-              global route failed
spine 190 um, controller region across the      6,490,189    14,059 on 8,001     -0.95       \-              record's priority chain -0.62 ns,
spine                                                                                                        shared held address -0.72 ns,
                                                                                                             start fan-out -0.86 ns
second RTL (no priority, strobes registered,    6,106,623    10,990 on 6,547     -0.59       \-              write enable through its select
one strobe per read, mask in registers)                                                                      -0.59 ns; at a spine of 170 um
                                                                                                             the mask -7.7 ns
enables ORed, their drivers beside the pins     5,984,378    13,219 on 6,347     -0.25       -0.29 / \-      ECO router violations
the same, ECO slew 1.5 or 2.0 ns, setup         5,849,735    16,596 on 7,617     -0.29       -0.15 to +0.04  flow gate failed after fill
margin 0.15 or 0.3 ns                                                                        / -0.22 to
                                                                                             -0.06
region 400 um tall across the spine, with or    6.99 M to    28,688 on 11,673    -3.46       \-              route or ECO failed
without the read controller                     7.51 M
region in the spine's east half, 520 um         6,061,149    15,657 on 7,637     -0.14       +0.02 / -0.020  flow gate failed
per-bit self-check dropped; spine 180, 190,     5.36 M to    7,354 on 3,463      -0.44 to    +0.12 / +0.065  180, 210 and the full region
200, 210 um, region full or east half           5.67 M       (190, east half)    +0.05       (190, east      failed detailed route, 200 the
                                                                                             half)           fill; 190 with the east half
                                                                                                             passed the gate, flat timing
                                                                                                             -0.087 ns at three link inputs
the same, port hold margins 0.05 and 0.1 ns     5,337,799    8,300 on 4,268      -0.18       +0.09 / +0.027  kept: flat timing, read-back and
(kept)                                                                                                       clock spread pass
==============================================  ===========  ==================  ==========  ==============  =================================

Three causes ran through the trials. The collars and the controller need
about 60,000 um2 beside the SRAMs; with a spine of 100 um there was no
room, and the placer pushed them and link logic across the tiles. The
controller placed freely went to the configuration block, so its
broadcast and the record's OR crossed the die; held in a region across the
whole spine it kept the read controller's column-wide logic from the
spine's middle, where that logic's paths to the twelve links are
shortest. And the layouts landed within about 0.1 ns of zero after fill
at every setting, with a spread of up to 0.8 ns at global route between
trials that differed only slightly, as in release 1.4. The kept layout's
last step is the port hold margins: the earlier stages' 0.15 ns had put a
delay cell of 0.66 ns on three link inputs, where flat timing read +0.66 ns
of hold and -0.087 ns of setup.

Capture mode
------------

``constraints/tpg_top_capture.sdc`` times the top with ``scan_mode`` 1 and
``scan_en`` 0 at the functional clocks and port budgets. The reset ports
drive the reset trees through the synchronizers' bypass and keep the
functional bound of one ``clk_tp`` period, without a hold check, since the
test protocol moves them only with the clocks stopped; the SRAM enables
are constant 0. The mode is in the top's sign-off configuration (the
reset ports' crossing entry for the bypass covers shift and capture), in
flat timing and in the hand-off views with their read-back. The tile has no
``scan_mode`` input, and its ``func`` mode stands for its capture. The
release 1.4 layouts, timed in capture before the change, are in the record
"Capture mode". On the release 1.5 layouts (team build):

=============================  ===========  ===========  ===========================
run                            setup, slow  hold, fast   reset ports, slow
=============================  ===========  ===========  ===========================
flat timing with fill          +0.028 ns    +0.036 ns    +1.853 ns into the tiles
hand-off read-back             +0.028 ns    +0.065 ns    \\-
=============================  ===========  ===========  ===========================

The worst capture path is the worst ``func`` path in both. ``make handoff``
also writes the chain description of each level (integration notes,
Chain description): 21 chains at the top, chains 16 to 19 of 1,508, 1,509,
1,509 and 1,509 flops and chain 20 of 102, and 4 of 1,117 in the tile.

Timing of the new paths
-----------------------

Flat timing with fill, slow corner, release 1.5 (team build) against
release 1.4 (its release run), setup slack of each class's worst path:

==================================  ==========  ==========
class (flat timing)                 1.4         1.5
==================================  ==========  ==========
inside the top                      +0.110      +0.028
into the SRAMs                      +0.247      +0.128
input ports                         +0.199      +0.152
top to tile, read data              +0.357      +0.357
SRAM read                           +0.690      +0.564
==================================  ==========  ==========

The write enable is the worst path into the SRAMs, through its OR. The
memory test's own paths, in the flow's view of the filled layout (slow
corner, extraction times 1.12): into the first-fail record +0.465 ns (a
read data register through its compare and the OR of twelve), into a
collar's fail bit +0.851 ns, into the collars' registers from the
broadcast +3.244 ns, inside the controller +2.556 ns, and into the
configuration block's refusal +1.551 ns. The record path was within 0.1 ns
of zero at the trial layouts.

Power
-----

Routed layouts of release 1.5 (team build, whose GDS the clean build
reproduces) against release 1.4's, cells and clock tree in mW on the
simulated activity of every net (``make power-routed``, ``make
power-corners``), SRAMs apart:

==========  ===============  ===============  ===============  ============  ============
corner      full, 1.4 / 1.5  partial          idle             partial of    idle of
                                                               full, 1.5     full, 1.5
==========  ===============  ===============  ===============  ============  ============
slow        130.26 / 131.28  56.7 / 57.17     19.5 / 19.64     43.5%         15.0%
typical     154.87 / 155.96  67.25 / 67.72    23.13 / 23.22    43.4%         14.9%
fast        186.42 / 187.60  80.6 / 81.01     27.5 / 27.57     43.2%         14.7%
==========  ===============  ===============  ===============  ============  ============

Idle rose by 0.09 mW and full load by 1.09 mW at the typical corner
(limits of the release: 0.3 and 2 mW); both ratios stay under the
specification's limits at every corner, and idle stays over this
project's 14% target (``signoff/pending``). The SRAMs' own power is
unchanged (109.60, 108.22 and 107.08 mW). The propagated estimate gives
10.0% and 34.6% (typical). The memory test's unit in the breakdown by
unit (``scripts/power_breakdown.py``: its registers and gates, the logic
and buffers that drive only them, and the tree to its gates) holds 3,063
cells of the routed top and draws 0.39 mW at idle and 0.78 mW at full load
(typical): 0.29 mW in the clock tree to its sixteen gates, 0.04 mW in the
gates, and at full load 0.33 mW in buffers that the ECO put on the read
data registers' wires to the compares, ahead of the compares' isolation.
The selects and enable ORs sit in the SRAM unit, whose logic and repair
buffers draw 3.32 mW at full load and 0.94 mW at idle (release 1.4: 2.99
and 0.58 mW); the read address selects switch at idle, since the read
controller reads every cycle. Gating share stays 98.0% (``make
gating-share``).

Release runs
------------

The layout and the sign-off record of the team build were made at
734f82d (``signoff run --record``: top SIGNOFF PASS, 30 items, setup
+0.296 ns, hold +0.095 ns; ``runs/signoff.csv`` came in with 2a80f63). A
clean clone of eca24c7 built both levels (``make synth tile-final
top-final``, 13 minutes on eight threads beside other runs) with the top's
GDS bit for bit the team build's of that commit; it was fast-forwarded to
6c58dd9, whose flow differs only by the ECO's buffering of long wires, and
``make signoff`` rebuilt the top from the ECO stage and ran the sign-off
and every own check. Its GDS are the team build's bit for
bit: top 801be5b11b57, tile d9b2d32d5a84 (release 1.2's; sha256).

* Sign-off: SIGNOFF PASS ``tpg_tile`` (28 items) and ``tpg_top`` (31
  items, lock, levels, goals and record included), excerpts in
  ``runs/signoff/tpg_tile.txt`` and ``tpg_top.txt``. Top setup +0.296 ns,
  hold +0.095 ns in ``func``, the same in ``capture``, +0.677 / +0.095 ns
  in ``shift``; recovery from the reset ports in capture +1.683 ns; static
  drop 0.178%; cell area 857,654 um2 (release 1.4: 807,524), 71.4% of the
  core outside the tiles with the SRAMs; mutants 27 of 30 and 18 of 20;
  coverage 100% of lines, 99.7% of branches.
* Own checks, all run (``make -k``, 13.5 minutes after the
  sign-off; a first pass stopped when the disk filled and was run again):
  flat timing with fill +0.028 / +0.036 ns in ``func`` and ``capture``,
  +0.534 / +0.036 ns in ``shift``; clock spread 0.143 / 0.229 ns (slow /
  fast, bound 0.3); TopMetal2 spacing; the hand-off read-back in fifteen
  sessions (tile func +0.124 / +0.093 ns, top func and capture +0.028 /
  +0.065 ns, top shift +0.534 / +0.065 ns) and its planted faults; the LEF
  antenna figures (480 and 748 pins); scan shift through 4 and 21 chains;
  the four-state check; the floorplan check; gating share 98.0%; glitch
  power (``u_tile_0`` lanes 26.24 to 32.09 mW at full load, +22.3%, 0.37 mW
  at idle either way); the power ratios at three corners by both methods
  (figures above, the same as the team build's); and every planted fault of
  these checks. The simulated ratios meet both limits at every corner and
  the check fails on the 14% idle target at all three, so ``make
  signoff`` ends with an error, as listed.
* ``signoff run --release``: SIGNOFF PASS ``tpg_tile`` (28 items with the
  lock, team build at 6c58dd9) and ``tpg_top`` (31 items with the lock,
  the die-area goal and the record; team build at a28fbf3, whose design
  and flow are 6c58dd9's; setup +0.296 ns, hold +0.095 ns; mutants 27 of
  30 and 18 of 20 with the same five survivors; 30 minutes on four
  threads), excerpts in
  ``runs/signoff/*_release.txt``.
* The kit's extra DRC rules on the top's filled GDS (a build-folder copy
  of the configuration with ``extra_rules`` set, ``--only drc``, three
  cores, team build, whose GDS is the release's): pass, 862 KLayout rules
  and density, no marker, 1,606 s; the tile and the SRAM macros are
  black boxes in it (the tile passed its own DRC, the macros are the
  kit's), excerpt in ``runs/signoff/tpg_top_extra_rules.txt``.
* ``make strict-antenna`` on the same GDS: PASS, no gate on a port net
  over 150, worst ratio on the die 199.5 (Metal3), 1,446 markers over 150,
  all inside the tile or off port nets (18 minutes). A survey at 20
  (``ANTENNA_SURVEY=20``, the verdict script then run with a port-net
  limit of 20 to name the port nets) puts the worst port net at 43.0,
  ``link_data[56]`` (Metal2, at its delay cell and diode); the release
  1.3 survey had 59.4 on ``link_data[245]``.
* CI (``.ci/run`` from a clean clone with an empty home folder) passed on
  734f82d in 1,715 s, beside the clean build's sign-off on the same
  machine, and on 240f735 (the directed bench's cases of section After
  the release) in 1,800 s.

Not checked
-----------

* The sign-off's mutants at the release commit: 27 of 30 and 18 of 20
  caught (bars 26 and 14). Survivors: bit 6 of link 9's failing bits stuck
  at 1 into the record, invisible to the top bench's whole-word
  self-check and caught as a planted fault of the directed bench
  (``bist_mutant_record_bit``); the collar select of link 1 without its
  reset, which reloads at the first collar clock and reaches nothing that
  a port or an SRAM sees before (no test of the project reaches it; the
  four-state check passed with it); and release 1.4's three survivors,
  planted faults of the arrival compare's bench (review rows K15 and M16).
* The exact cycle of ``DONE`` is checked by the directed bench against the
  SRAM operations it logs and by the top bench only within a status read's
  window; a run one cycle too long passed the top bench in its author's
  trial.
* A start or a resync that the ``clk_tp`` side takes in the cycle in which
  ``BUSY`` falls (review row M10) was not simulated at the release commit.
  The directed bench gained it afterwards (merge f9708e6, below).
* Data retention, an enable stuck active and coupling between bits of
  equal parity in one word are not targeted (specification, Memory test).
* The 14% idle target (``signoff/pending``): idle is 14.9% at the typical
  corner; the memory test added 0.09 mW and no change was made for the
  target.
* The layouts land within about 0.1 ns of zero after fill at every
  setting tried, with a spread of up to 0.8 ns at global route between
  neighbouring trials; the kept layout's margins are +0.028 ns (flat,
  setup) and +0.036 ns (flat, hold).
* Glitch power at the top, and the full load with every glitch counted
  (``signoff/pending``).
* A capture cycle and test patterns (integration notes, Open items).

After the release
-----------------

The directed bench gained two cases for review row M10 (merge f9708e6,
bench and planted fault only, no design or flow change). Each sets up a
self-checked run that records a fail, and then writes a second start
(``start_at_run_end``) or a ``CONTROL`` write with ``RESYNC`` and a new
``LINK_ENABLE`` (``resync_at_run_end``) with its request edge swept in
whole ``clk_tp`` cycles across the fall of ``BUSY``. A refused request
must leave the status, the record and ``LINK_ENABLE`` as they were and
start no SRAM operation; a served one must run in full and end in the
specified window, or write ``LINK_ENABLE`` and then refuse a start. The
outcome must change once, at the offset that the handshake gives.

=========================  =======================  =======================
request edge vs. the fall  ``start_at_run_end``     ``resync_at_run_end``
=========================  =======================  =======================
7.5 to 2.5 cycles before   refused (6 offsets)      refused (6 offsets)
1.5 before to 3.5 after    served (6 offsets)       served (6 offsets)
=========================  =======================  =======================

``make bist`` on f9708e6: 48 cases pass in 12.3 s (four threads).
``make bist-faults``: all ten planted faults caught in 136 s; the new
one, ``bist_start_lost_at_end`` (the start strobe waits for a registered
copy of ``BUSY`` while the refusal reads ``BUSY``, so a start at the
boundary is acknowledged and lost), fails ``start_at_run_end`` alone.
The cases use a good memory and one pair of settings; ``presetn``,
``rst_tp_n`` and a ``CONTROL`` write without ``RESYNC`` are not swept at
the boundary, a served resync is seen through its read-back and the
start that follows rather than through link traffic, and the request
edge always lies half a cycle from a ``clk_tp`` edge, so near-coincident
edges are not simulated.
