===============================================
Top: clock tree, repair, routing and GDS merge
===============================================

The top was taken from the placement on the 63% outline (the record "Top:
outline with 55 um SRAM pair channels") through the clock tree, setup and hold repair, global and detailed routing,
fill and the GDS merge. It reads the netlist synthesized from the RTL with
the resync register copied per side, and the routed tile's views
(1,408.8 x 491.4 um, LEF, slow and fast Liberty, GDS). The tile was being
rerun during this work, so the top was built against one copy of its views,
taken while they were consistent.

Stages and runtime on four threads (eight for detailed routing):
floorplan 1 s, placement 10 s, clock tree and repair 13 s, hold in shift
mode 2 s, global route and antennas 6 s, detailed route 7 s, fill and
extraction 5 s, GDS merge 15 s.

Placement
=========

The placed slow-corner WNS is +0.31 ns with scan flops and clock gates in,
so the -0.33 ns aim holds with room. The resync broadcast, -0.49 ns on the
last netlist, is now +0.85 ns with a register copy on each side.

======  ==============================================================  =====================================
slack   path                                                            cause
======  ==============================================================  =====================================
+0.31   read_ctrl.freed_count -> read_ctrl.gap_pending                  link -> read controller -> links loop
+0.35   link write_count -> read_ctrl.gap_pending                       same loop, from the links' side
+0.59   config.late_fraction -> tower late_limit                        one register fans out to 24 towers
+0.60   SRAM B_DOUT -> read_word                                        SRAM clock-to-output, 5.53 of 6.47 ns
+0.63   reset_sync_tp.stage2 -> tile rst_tp_n (recovery in the tile)    reset release across the die
+0.85   config.resync_finish -> stream data register                    resync, now one register a side
======  ==============================================================  =====================================

No RTL change is needed at this stage. The read controller loop is the
path to watch: its enable also reaches each link's holding-register gates,
which the tree clocks about 0.7 ns ahead of the registers, and it was
-1.91 ns before repair after the tree.

Clock tree
==========

A hand-built trunk was tried first, on the plan's lines: a root buffer at
the clk_tp pin (south edge, foot of the spine), one spine in the channel
between the SRAM column and the tiles and one in the east strip, six taps on
each, and the tree builder given the tap nets and the clock gates' nets.
The builder balances each net it is given on its own, so the taps and the
gated branches ended far apart:

===========================================  ==================  ==========  =========
tree                                         register spread     setup WNS   hold WNS
===========================================  ==================  ==========  =========
12 taps on two spines, a tree a tap          2,439 ps            -1.43 ns    -1.48 ns
two spines, gated nets listed                1,985 ps            -1.00 ns    -0.97 ns
one tree from the clk_tp pin (kept)          384 ps              -1.91 ns    -0.64 ns
===========================================  ==================  ==========  =========

Slacks are before repair. The spread is the builder's figure with derates
(the tree builder's own figure). The kept tree starts at the clk_tp pin at the foot of the spine,
so its trunk still leaves the south edge, but its branches are the
builder's own and not two fixed spines.

The tree is balanced against the tiles' insertion delay from their Liberty
views (max_clock_tree_path, 1.44 ns slow), so the tiles' clock pins sit
near the root and the top's registers end later. The tree builder gave a
latency of 559.3 to 2,183.3 ps, a skew of 1,624.0 ps and a largest slew at
a register of 104.1 ps, and by the timer the registers of clk_tp lay
383.5 ps apart (the tool's own lines are in the log excerpts of ``tools/``).

The 1,624 ps is the tiles' pins against the registers, as intended. Leaves
drive eight pins at most. pclk got its own tree of 20 buffers (skew
16 ps). After the tree each SRAM's clock pins are moved up the tree until
they arrive about 0.3 ns ahead of the read data registers, for example::

    SRAM clock: u_align.g_link\[0\].u_link.u_sram.u_macro/B_CLK from 2.134 ns to the net clknet_9_0_0_clk_tp at about 1.838 ns

The constraints are read again after the tree, so the port budgets count
from the mean register arrival.

Repair
======

Setup is repaired at the slow corner and hold at the fast one in the same
session, with scan_en freed so that the shift paths are repaired too. A
second session repairs hold on the shift constraints, since the functional
ones leave the scan ports without a hold check. Rounds 1, 2, 3 and 5 were
routed and checked with ``signoff run --only``:

===  ======================================  =====================================================  ==============
run  change                                  sign-off result                                        hold cells
===  ======================================  =====================================================  ==============
1    functional repair only, margin 0.1 ns   125 ports without a buffer; shift hold -0.056 ns       1,128
                                             (scan_in[17] -> SCD)
2    port buffers, shift-mode hold session   electrical passes; hold -0.003 ns into SRAM A_ADDR     799 + 3
3    SRAM clock pins +0.1 ns hold            hold -0.010 ns at link_data[372] -> input register     972 + 4
     uncertainty in repair
4    port registers +0.1 ns as well          not taken to sign-off: 64.8% utilization, too costly   5,154 + 45
5    port registers +0.05 ns (kept)          slack, clocks, electrical pass (below)                 1,921 + 38
===  ======================================  =====================================================  ==============

The flow's extraction read hold into the SRAMs about 0.09 ns better than
sign-off, and hold from the link ports about 0.08 ns better, so those pins
carry extra hold uncertainty while hold is repaired.

Routing
=======

The tile abstract has no antenna areas, so before global routing a diode
is placed beside every tile input and beside every gate that a tile output
drives (1,937 diodes). Global routing then left no gcell over its raw
capacity: 2,235 gcell edges were over the adjusted capacity by 2,889
tracks, all with free tracks, and the tightest area, (676.8, 849.6) to
(705.6, 878.4) um, asked for 107% of what detailed routing can fill.

The tightest spot is the mouth of pair 3's channel. With the tree and hold
cells in, the pair channels carry 120 to 286 crowded gcell edges each over
the adjusted capacity, none over the raw one. Antenna repair on the global
routes left two nets, which detailed routing cured. Detailed routing ended
with no violation and no antenna fault: 3.04 m of wire and 299,099 vias.

Final figures
=============

Sign-off of the routed top, ``signoff run --only slack,electrical,clocks,
placement,macros,grid,routing,antenna``, passed all eight checks::

    PASS  slack        45 of 45 items passed, 207 s
    PASS  clocks       16 of 16 items passed, 330 s
    figures: ... setup_slack_ns=0.22351 hold_slack_ns=0.064138

A second run, ``--only drc,lvs``, passed both on the merged GDS: drc with
the main and the extra rules in 24 minutes (density not checked), lvs in 9,
with the tile and the SRAMs compared at their pins as black boxes.

The worst setup path of the timing run is a read data register into tile
1's sample pin (+0.22 ns, slow corner), and its worst hold is +0.06 ns at
the fast corner. The flow's own extraction reads setup 0.33 ns better than
sign-off here.

====================================  ==========================================
die                                   2,808.48 x 2,022.30 um, 5.680 mm2
setup WNS, slow, sign-off             +0.22 ns
hold WNS, fast, sign-off              +0.06 ns
utilization outside the tiles         63.1% after the tree, 63.5% routed
instances                             117,703 with 78,680 fill cells
setup WNS, slow, flow extraction      +0.55 ns, TNS 0
hold WNS, fast, flow extraction       +0.12 ns
global route overflow                 0 over raw capacity
router violations                     0
antenna faults                        0 (router and sign-off check)
DRC and LVS                           pass (sign-off decks, extra rules in)
====================================  ==========================================

The final DEF and GDS are build/top/tpg_top.def and build/top/tpg_top.gds.
The GDS is the routed DEF streamed with KLayout, with the kit's cells, the
SRAM layout and the tile's GDS merged in. The tile's via cells are renamed
on the way in, since they can share a name with the top's.

Not checked
===========

IR drop, power, metal density and the rest of sign-off were not run. Timing
is by the tile's Liberty views, not flat. The flow repairs at the slow and
fast corners only, and the typical one was seen at sign-off alone. A newer
tile needs the top rebuilt from the floorplan, since its LEF sets the
outline and the pins.
