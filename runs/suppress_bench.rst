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

Both targets were run with ``THREADS=2`` on 287cb8e, whose RTL is that of
8e8214d. Every link's SRAM write enable, data and address are probed, and
each write is paired in order with the next good word that its link sent.
A sample is expected as sent when its code is above the threshold that the
top's copy held for the word's arrival cycle, and as 0 otherwise. The copy
is kept by the bench from its own writes, with the change taken from the
cycle of the write on the tiles' configuration bus (interface description,
Writes during traffic). The streams are compared with the reference model
on the words that the links sent. A written tower is left open from the
output frame on the east ports when the write completes until its exact
frame, and frames that left before then must match the old constants. The
enables of the new clock gates are probed in every cycle.

The run measured the write enable of a word one cycle after the word was on
the west ports at leads up to 254 cycles, so the SRAM holds the word from
the second cycle after arrival, as the latency table of the specification
gives. A lead of 255 cycles added one cycle and a lead of 256 two.

Results
-------

``make suppress`` ran 26 cases in 28,409 ``clk_tp`` cycles and 4.6 s. 23
passed and three failed, so the target fails (``SUPPRESS FAIL``):

* ``gates_idle_after_hits``, a design fault (next section).
* ``write_presetn`` and ``write_presetn_aligned``, a gap in the
  specification (next section).

The bench followed 141 writes to their exact frame. A lowered threshold was
exact from the 5th or 6th output frame after ``PREADY`` with the links
aligned, from the 7th at a lead of 6 cycles, from the 55th at a lead of 200
and from the 69th or 70th at leads of 254 to 256. At each lead, ``PREADY``
fell at all four phases of the frame.

``make suppress-faults`` took 36.5 s, including the run on the RTL. Each of
the five faults ended in ``SUPPRESS FAIL`` with cases failing that pass on
the RTL: ``suppress_off`` in 22 cases, ``suppress_copy_late`` and
``suppress_depth_off`` in 20, ``suppress_gate_open`` in 23 and the
existing ``window_late_threshold`` in 13.

Findings
--------

Holding register gate at idle. At a lead of 255 cycles a link holds one
word, and its second holding register never loads, but the half's gate
opens whenever that register holds a nonzero sample. A resync during a run
at a lead of 256 with hits leaves a hit there, and in the next run at a
lead of 255 both halves' gates of link 0 were open in 126 cycles of idle
traffic. By the RTL, the value stays until ``rst_tp_n`` or a run at a lead
of 256. The case stays in as a failing case until the RTL is changed.

Writes withdrawn by ``presetn``. The specification counts such a lowering
write as completed at the ``pclk`` edge at which ``presetn`` rises, and the
written tower is open only from the output frame on the east ports at that
moment. The write takes effect when ``clk_tp`` performs it, about 27 cycles
earlier in these cases, and in each case two frames that left before
``presetn`` rose already carried the new threshold: with the links aligned,
and at a lead of 256 after an earlier raise of the same channel. Both cases
stay in. A trial run of the bench, changed so that the open span started
at the bus write while the bound still counted from ``presetn``, passed
both; that change was not kept.

Review rows
-----------

* K1: lower then raise, and lower then a gain write, about 24 cycles apart
  at a lead of 200 (``write_overlap``). The tower differed from the model
  in 9 and 12 frames in which only the lowering write's span was open.
* K2: ``write_presetn`` and ``write_presetn_aligned``, failing as above.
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
checked here; the top bench does that. The holding registers' gates are
checked for idle only in the gate cases, since a value left from an earlier
run can keep them open elsewhere (finding above).
