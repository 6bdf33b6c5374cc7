Release 1.1
===========

Release 1.1 is commit RELEASE_COMMIT. It adds metal fill at both levels with
the kit's density rules in both sign-offs, an antenna diode at every gate
of a net that reaches an input port, a testbench of the tile's own, and
exact APB wait states that the top's bench checks. The RTL is the RTL of
release 1.0 (commit 13efe98), unchanged. The flow changed at both levels:
the fill stage, Metal3 fill bands and an ECO stage in the tile, and at the
top a setup repair, port hold margins and SRAM input slews in the ECO and
a TopMetal2 strap pitch of 30.24 um. Record "Metal fill and density" gives
the runs that led there.

Clean checkout
==============

CLEAN_RUN

Layouts before and after fill
=============================

The sign-off's extraction leaves the fill out: on the tile's DEF without
fill, ``--only slack`` gave the same setup and hold to the picosecond as on
the filled one (+0.489 and +0.130 ns). The fill's effect is therefore given
by the flow's extraction, which counts it (on the tile of a trial layout,
the total net capacitance rose by 1.75% with Metal2 and Metal3 fill), by
flat timing on the flow's parasitics, and by the hand-off read-back:

=======================================  ================  ================
setup / hold, ns                         without fill      with fill
=======================================  ================  ================
tile, flow's extraction (nominal)        +0.49 / +0.11     +0.45 / +0.11
top, flow's extraction (x1.12 / x0.88)   +0.17 / +0.09     +0.14 / +0.09
flat timing, func, slow / fast           +0.174 / +0.054   +0.144 / +0.039
flat timing, shift, hold at fast         -0.001 (fails)    +0.000
read-back of the views, tile func        \-                +0.226 / +0.113
read-back of the views, top func         \-                +0.138 / +0.089
sign-off, tile (fill not extracted)      +0.489 / +0.130   +0.489 / +0.130
sign-off, top (fill not extracted)       +0.237 / +0.110   +0.237 / +0.110
=======================================  ================  ================

Release bars
============

RELEASE_RUNS

Checks that routine runs leave out
==================================

EXTRA_RUNS

Not checked
===========

* The SRAMs carry no fill of the macro's, and their own layouts were not
  judged against the fill rules by this project; the density windows over
  them pass with the fill around them.
* The tile's sign-off takes its power from the first run of its bench
  (``test=reset``), which is not a workload.
* The interface gives no wait-state figure for an access after
  ``presetn`` rises while ``rst_tp_n`` is still low; the bench counts its
  two such accesses without a check (design review, F2).
