=====================================================
Top: reset trees, SRAM clock buffers and the gate
=====================================================

The top was rebuilt with ``make top-final`` into build/top from the
netlist with one clk_tp reset register per region
(u_reset_sync_tp.stage2[0..5]) and the routed tile's views, which were
not rebuilt. The run before the changes is build/top_next, from the same
netlist and flow scripts as they stood.

Cause
=====

Recovery from u_reset_sync_tp.stage2[4] (the link column) failed the
layout gate at -0.46 ns through a series chain of rebuffer*/load_slew*/
fanout* buffers, 0.1 ns each, driving 1 to 3 loads: about 100 at
placement, about 50 left after repair behind the tree.
The chain is made in ``global_placement -timing_driven``: its non-virtual
repair (iteration 237, +9.4% area) keeps the buffers, and the rebuffer
names come before the first repair_design buffer. Placement repair then
starts from it::

    repair_timing (place)  iter 0  WNS -5.308  u_align.g_link[6].u_link.read_word[0]/RESET_B
                           final   WNS -5.090  (read_word[0] of link 0)
    repair_timing (tree)   final   WNS -0.638  same endpoint, 1,359 buffers removed on the way

The six reset trees held 1,268 buffers after global placement. Taking them
out and letting repair_design buffer the nets again gave a chain too
(load_slew* along the loads, 5.5 ns, +0.67 ns at placement), since the
links' loads lie along the whole SRAM column (1.8 mm).

The SRAM clock-pin slew (0.7556 ns against 0.5952 at sign-off, last layout)
came from sram_clocks.tcl hanging the pins straight on trunk nets such as
clknet_6_2__f_clk_tp, 300 to 750 um from their driver. The same move left
the leaf buffers that had driven only SRAM pins with no load (7 in
build/top_next).

Fix
===

place.tcl, after buffer_ports: the reset trees' buffers are listed by
walking from each u_bypass output through buffers (reset_nets.tcl) and
removed with ``remove_buffers`` on that non-empty list. Each net then gets a
buffer for its loads in every 250 um square and one for those in every
750 um square (insert_buffer -load_pins -location, 81 buffers), before
repair_design. The reset nets are set_dont_touch during
``repair_timing -setup`` at placement and after the tree, and released
after it; hold repair sees them.

sram_clocks.tcl: each SRAM's A_CLK and B_CLK go onto one sg13g2_buf_16 of
their own. Its input is tried on each net up the tree from B_CLK's leaf
that has room under the fanout limit, the buffer standing beside that
net's driver, and stays on the first where the pins arrive 0.3 ns before
the SRAM's read data registers (the fanout of B_DOUT), else on the earliest.
A leaf buffer left driving nothing is deleted, and its parent in turn if
that then drives nothing. From clock_tree.log::

    SRAM clock: u_align.g_link\[4\].u_link.u_sram.u_macro from 2.045 ns to a buffer on the net clknet_6_3__f_clk_tp at 1.461 ns, read data registers at 2.031 ns
    SRAM clocks moved up the tree: 12, leaf buffers removed: 8

All 12 SRAMs end 0.37 to 0.60 ns before their read registers. A first
version put the buffer beside the SRAM, with the long wire on the trunk net.
It missed hold into link 1's SRAM by 0.006 ns at the fast corner after
extraction (the buffer took 0.32 ns behind a 0.55 pF net) and was replaced.

Result
======

Flow figures, slow corner setup and fast corner hold, in ns; "final" is on
the extracted wires of the routed layout::

    Layout gate: scene slow setup 0.727 ns hold 0.358 ns
    Layout gate: scene fast setup 2.767 ns hold 0.100 ns
    Layout gate: tpg_top passed: placement legal, 16 macros, 242698 supply pins connected, 41317 signal nets routed

======================================  =======================  =======================
figure                                  before (build/top_next)  after (build/top)
======================================  =======================  =======================
placement setup WNS / TNS               -5.36 / -277.0           +0.60 / 0
after tree setup WNS / TNS              -0.55 / -5.49            +0.66 / 0
after tree hold WNS                     +0.10                    +0.09
global route setup WNS / TNS            -0.46 / -4.45            +0.40 / 0
global route hold WNS                   +0.04                    +0.13
final setup WNS / TNS, slow             -0.464 / -4.50           +0.727 / 0
final hold WNS, slow / fast             +0.287 / +0.058          +0.358 / +0.100
final hold TNS                          0                        0
final recovery WNS (clk_tp resets)      -0.46                    +1.35
SRAM clock-pin slew, flow extraction    0.332                    0.111
clock buffers driving nothing           7                        0
reset chain buffers removed             \-                       1,268 (81 placed)
router violations / antenna             0 / 0                    0 / 0
tightest global-route area              116%                     116%
design area                             4,559,433 um2            4,560,068 um2
======================================  =======================  =======================

The worst recovery path (stage2[4] to link 3's input_data[6]) still runs
through 22 buffers, the repeaters of the 1.8 mm column included, and
arrives at 6.63 ns against a required 7.98 ns.

Sign-off
========

``signoff run signoff/tpg_top.toml --only
slack,electrical,clocks,placement,routing,antenna --out
build/signoff_top_close``:

::

    PASS  placement    3 of 3 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  electrical   19 of 19 items passed, 104 s
    PASS  slack        45 of 45 items passed, 104 s
    PASS  routing      6 of 6 items passed, 203 s
    PASS  clocks       16 of 16 items passed, 270 s
    figures: ... setup_slack_ns=0.67437 hold_slack_ns=0.094662
    SIGNOFF PARTIAL tpg_top (not signed off): 6 passed

=====================================  ==============================  ===========================
sign-off, func mode                    last layout (single reset reg)  this layout
=====================================  ==============================  ===========================
setup WNS, slow                        -0.454                          +1.003
recovery WNS, slow                     -0.313 (23 endpoints miss)      +1.186
hold WNS, fast                         met                             +0.095
removal WNS, fast                      met                             +0.242
worst pin slew, slow                   0.7556 at link 7's A_CLK        0.381 at link 9's B_ADDR[5]
pins over their slew limit             10                              0
=====================================  ==============================  ===========================

Shift-mode recovery from the rst_tp_n port is +0.984 ns (slow).

Not checked here: the other sign-off groups (structure, crossings, drc,
lvs, equiv and the rest) were not run on this layout. The last layout's
structure and crossings failures (apb_penable unread; scan_in into the
tiles without a crossing entry) concern the configuration and the RTL and
were not looked at. The reset trees' buffer squares (250 and 750 um) were
tried once and not tuned.
