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
enables of the new clock gates are probed in every cycle.

A lowering write that ``presetn`` withdraws follows the corrected text
(specification, Writes while traffic runs): its tower is open from the
frame on the east ports when the access's setup phase begins, and its
bound counts from the ``pclk`` edge at which ``presetn`` rises. The bench
drives the bus on the falling edge of ``pclk``, so these are the falling
edges at which ``apb_psel`` and ``presetn`` rise. The earlier bench counted
from the next rising edge, half a ``pclk`` cycle later.

The run measured the write enable of a word one cycle after the word was on
the west ports at leads up to 254 cycles, so the SRAM holds the word from
the second cycle after arrival, as the latency table of the specification
gives. A lead of 255 cycles added one cycle and a lead of 256 two.

Results
-------

``make suppress suppress-faults THREADS=2`` passes on ffb2f41. All 26 cases
pass in 28,403 ``clk_tp`` cycles and 4.6 s, and each of the five planted
faults ends in ``SUPPRESS FAIL`` with cases failing that pass on the RTL.
The faults took 34.5 s, including the run on the RTL. The first runs, on
the RTL of 8e8214d and the earlier text of the specification, passed 23 of
the 26 cases; a run of the earlier bench on 967503e, with the RTL of
fd8df46, passed 24.

=========================  ============  ==============  ===========
run                        8e8214d       967503e         ffb2f41
=========================  ============  ==============  ===========
``gates_idle_after_hits``  fail          pass            pass
``write_presetn``          fail          fail            pass
``write_presetn_aligned``  fail          fail            pass
other 23 cases             pass          pass            pass
``suppress_off``           22 cases      not run         25 cases
``suppress_copy_late``     20 cases      not run         22 cases
``suppress_depth_off``     20 cases      not run         22 cases
``suppress_gate_open``     23 cases      not run         26 cases
``window_late_threshold``  13 cases      not run         15 cases
=========================  ============  ==============  ===========

The fault rows count the cases that fail on the fault and pass on the RTL,
so the three cases that now pass add to them. On 967503e the withdrawn
writes still failed with the earlier span::

    case write_presetn: FAIL (2 errors; first: case write_presetn cycle 19921: frame 109
      tower 16: got 6d00001e, expected 6d000000 with the old value; word 3 left in cycle
      19919, before the write completed in cycle 19921)

and on ffb2f41::

    case write_presetn: pass
    case write_presetn_aligned: pass
    case gates_idle_after_hits: pass
    SUPPRESS PASS
    suppress-faults: window_late_threshold caught by sram_zeroing sram_write_offset
      write_lead_0 write_lead_6 write_lead_254 write_lead_255 write_lead_256 write_gain_only
      write_after_loss write_overlap write_enable_cleared write_presetn write_presetn_aligned
      reset_tp gates_threshold

The bench followed 141 writes to their exact frame. A lowered threshold was
exact from the 5th or 6th output frame after ``PREADY`` with the links
aligned, from the 7th at a lead of 6 cycles, from the 55th at a lead of 200
and from the 69th or 70th at leads of 254 to 256. At each lead, ``PREADY``
fell at all four phases of the frame.

Causes and fixes
----------------

Holding register gate at idle. At a lead of 255 cycles the second holding
register never loads, and a hit that a resync left there during a run at
256 kept both halves' gates of link 0 open in 126 cycles of idle traffic.
fd8df46 clears a stale sample in the second half while the register is not
full. ``gates_idle_after_hits`` now passes with the gates closed in every
idle cycle, and the bench was not changed for it.

Writes withdrawn by ``presetn``. The earlier text counted such a write as
completed at ``presetn``'s rise and opened the tower only then, but
``clk_tp`` performs the write about 27 cycles earlier, and two frames in
each case already carried the new threshold. The specification now opens
the span at the access's setup phase, and ffb2f41 follows it. The frames
that left before the setup phase are still checked against the old
constants.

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
checked here; the top bench does that. The holding registers' gates are
checked for idle only in the gate cases. The withdrawn writes are checked
at two frame phases in each case.
