======================================
Directed bench of the arrival compare
======================================

``make suppress`` runs a directed bench of the top
(``tb/top/tpg_suppress_tb.sv``) written from the specification and the
interface description. It checks the top's compare at arrival where its
effect first shows, at each link's SRAM write port, and follows threshold
writes to the streams with the reference model. ``make suppress-faults``
runs it on patched copies of the RTL.

Method
------

Every link's SRAM write enable, data and address are probed, and each
write is paired in order with the next good word that its link sent. A
sample is expected as sent when its code is above the threshold that the
top's copy held for the word's arrival cycle, and as 0 otherwise. The copy
is kept by the bench from its own writes, with the change taken from the
cycle of the write on the tiles' configuration bus (interface description,
Writes during traffic). The streams are compared with the reference model
on the words that the links sent. A written tower is left open from the
output frame on the east ports when the write completes until its exact
frame, and frames that left before then must match the old constants. The
enables of the new clock gates are probed in every cycle. An input half's
gate must be open in a cycle with a hit on its port (``link_valid`` and a
code above the copy's threshold for that word) and closed in every other
cycle (specification, Hit; plan, Zero suppression at arrival). A link at a
lead of 254 cycles or less, without a lag loss at the start, holds no word,
and its holding register gates must stay closed in every cycle of the run,
hits or not (specification, Skew and the holding register). In
``sram_holding_every_link`` every link leads in turn at 255 and 256 cycles
with the edge codes and the codes beside each threshold, and each half of
the leader must write at least one held 0 right after a nonzero sample.

A lowering write that ``presetn`` withdraws follows the corrected text
(specification, Writes while traffic runs): its tower is open from the
frame on the east ports when the access's setup phase begins, and its
bound counts from the ``pclk`` edge at which ``presetn`` rises. The bench
drives the bus on the falling edge of ``pclk``, so these are the falling
edges at which ``apb_psel`` and ``presetn`` rise.

The run measured the write enable of a word one cycle after the word was on
the west ports at leads up to 254 cycles, so the SRAM holds the word from
the second cycle after arrival, as the latency table of the specification
gives. A lead of 255 cycles added one cycle and a lead of 256 two.

Results
-------

``make suppress suppress-faults THREADS=2`` passes on ae7a16a, with the RTL
of 2d403ed. All 27 cases pass in 37,717 ``clk_tp`` cycles and 6.2 s, and
each of the eight planted faults ends in ``SUPPRESS FAIL`` with cases failing
that pass on the RTL; both targets took 60 s.

============================  ==========================================
fault                         cases that fail on it and pass on the RTL
============================  ==========================================
``suppress_off``              26, all but ``setup``
``suppress_copy_late``        23
``suppress_depth_off``        23
``suppress_gate_open``        27
``window_late_threshold``     15
``mutant_hit_stuck``          26, all but ``setup``
``mutant_second_gate_empty``  23
``mutant_first_half_held``    2
============================  ==========================================

The last three are the mutants of the link input that survived the sign-off
mutant check on the top bench, each planted in its one link:

============================  ======  ==============================================
fault                         mutant  check that catches it
============================  ======  ==============================================
``mutant_hit_stuck``          14      SRAM write data and input gate, link 5 sample 0
``mutant_second_gate_empty``  22      holding gates closed while no word is held
``mutant_first_half_held``    101     SRAM write data of link 11's held words
============================  ======  ==============================================

Under ``mutant_second_gate_empty`` only the new gate rule fails, on link 9's
second register in every case whose runs give link 9 hits at a lead of 254
or less. ``mutant_first_half_held`` first writes word 257 of link 11 at a
lead of 255 with the previous nonzero sample (``c6ff`` for code 0 against a
threshold of 1); ``sram_write_offset`` fails only on words of link 11's run
at 256 that are still written after it begins.

``suppress_off`` now also loads every valid word into the input register,
since the register loads only hits, and its first errors are SRAM writes of
non-hits (``sram_holding``: code 48 against a threshold of 200, written as
``7f30``, expected ``0000``). ``make window-fault THREADS=2`` passes: the top
bench fails at both seeds on ``window_late_threshold`` with a tower error
(seed 31: frame 3783 tower 23, got ``c7300000``, expected ``c730000e``;
seed 33: frame 2434 tower 14, got ``82200000``, expected ``82200005``), and
passes at both seeds on the RTL. Each run took about 4 s.

The top bench cannot see these mutants, since the lanes compare again and
its traffic never mixes hits and non-hits on a held link; the directed bench
caught mutant 14 as it stood and needed the gate rule and the new case for
22 and 101. The bench's earlier rule kept an input half's gate open for a
non-hit that follows a hit, which the RTL before 2d403ed did and the
specification never stated; on 2d403ed it failed 24 of the 26 cases. Before that, fd8df46 fixed
a holding register gate left open at idle (``gates_idle_after_hits``), and
the corrected span of a write that ``presetn`` withdraws made
``write_presetn`` and ``write_presetn_aligned`` pass on ffb2f41.

The bench followed 141 writes to their exact frame. A lowered threshold was
exact from the 5th or 6th output frame after ``PREADY`` with the links
aligned, from the 7th at a lead of 6 cycles, from the 55th at a lead of 200
and from the 69th or 70th at leads of 254 to 256. At each lead, ``PREADY``
fell at all four phases of the frame.

Review rows
-----------

* K1: lower then raise, and lower then a gain write, about 24 cycles apart
  at a lead of 200 (``write_overlap``). The tower differed from the model
  in 9 and 12 frames in which only the lowering write's span was open.
* K2: two withdrawn writes each in ``write_presetn`` (a lead of 256) and
  ``write_presetn_aligned``. The lowered threshold was exact from the 69th
  or 70th output frame after ``presetn`` rose at the lead of 256, and from
  the 5th or 6th with the links aligned.
* K4: lag losses at the start with leads of 254 and 255 (``lag_loss_lead``):
  the leader held one and two words, and word 3 left 22 and 23 cycles after
  its marker once the late links were lost.
* K5 and K7: writes at every frame phase and lowered thresholds at every
  lead (``write_lead_*``).
* K6: ``scan_en`` for six cycles, then ``rst_tp_n``, in the RTL
  (``reset_tp``); the netlist shift is ``make scan-shift``'s.
* K12: link 8's enable cleared without a resync at a lead of 256
  (``write_enable_cleared``). Its lead set the bound, the 69th or 70th
  output frame.

K3 and K8 to K11 concern power, timing, area and wording, and no bench case
covers them.

Not checked
-----------

The bench runs the RTL only, at one phase between the clocks (``pclk``
started 4.37 ns after ``clk_tp``), with one seed. The APB wait states are not
checked here; the top bench does that. The holding registers' gates of a
link that holds words are checked only at idle in the gate cases. No gate
is checked while ``rst_tp_n`` is low or ``scan_en`` is high, nor in the
four cycles after each release of ``rst_tp_n``. The withdrawn writes are
checked at two frame phases in each case.
