===================
Top: sign-off runs
===================

The top went through four whole sign-off runs before it passed. Each found
something that the flow's own checks and the sign-off subsets had not.

First run (layout rebuilt from the RTL with the held read data unreset)
=======================================================================

::

    FAIL  structure    fail unread_input: apb_penable
    FAIL  crossings    fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_tile_3.scan_in[3]
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_align.g_link[7].u_link.u_sram.u_macro/A_CLK 0.7556 ns (at most 0.5952)
    FAIL  slack        fail recovery/func/slow_1p08V_125C: -0.31293 ns, u_reset_sync_tp.stage2 to u_align.g_link[10].u_link.input_data[2]/RESET_B
                       fail setup/func/slow_1p08V_125C: -0.45409 ns, u_align.g_link[11].u_link.write_count[0] to u_align.g_link[2].u_link.u_hold_second_gate.u_cell/GATE
    ERROR lvs          error inside/tpg_tile: nothing shows that this macro is clean

The APB slave takes each access from its setup phase, so PENABLE is listed
as unread with that reason, and the scan data into the tiles' chains is
listed as a crossing that functional mode holds off. The recovery miss came
from a chain of about 60 buffers on the single synchronized reset; the RTL
got one release register per region and the flow builds each reset net as a
tree (record "Top: reset trees, SRAM clock buffers and the gate"). The setup
miss ran from one link's count through the drop decision into another
link's holding-register gate, which is clocked ahead of its registers; the
gates now open on a superset built from local registers. The SRAM clock
pins got buffers of their own. The LVS error came from a tile GDS streamed
again with a new time stamp; GDS is now streamed without time stamps.

Second run (reset copies inside the synchronizer)
=================================================

::

    FAIL  crossings    fail reset/rst_tp_n: stage 1 of 2 (u_reset_sync_tp.stage1) must feed one flip-flop of its own clock and nothing else

The copies moved behind the two-flop pair, as release registers, one cycle
later. All other checks passed, slack included (setup +0.226 ns).

Third run
=========

::

    FAIL  levels       fail tpg_tile: build/signoff/tpg_tile/report.json says PASS, but changed since: rtl/common/tpg_reset_sync.sv

The tile's design files include the common RTL, so the tile was signed off
again on the frozen RTL (SIGNOFF PASS) before the top's next run.

Fourth run
==========

::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS tpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

====================  ==============  ==============
figure                first run       fourth run
====================  ==============  ==============
setup slack, slow     -0.454 ns       +0.226 ns
recovery, slow        -0.313 ns       met
hold slack, fast      \-              +0.110 ns
clock-pin slew misses 10              0
checks failed         4 and 1 error   0
====================  ==============  ==============

The extra DRC decks were left out of the routine runs (``extra_rules =
false``), as a release does above 10,000 cells; they passed on an earlier
routed top. Density was not checked. The full report excerpt is in
``runs/signoff/tpg_top.txt``.
