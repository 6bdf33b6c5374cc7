========================================
Top: floorplan and placement, first runs
========================================

The top was floorplanned and placed from the synthesized top netlist (tiles
as black boxes), the tile abstract of the floorplanned tile (1,546.08 x
491.4 um) and its slow timing view, with the functional constraints at the
slow corner (clk_tp 6.666 ns, 5% OCV). Timing is by ideal clocks and
placement wire estimates, so the figures are estimates until the tree is
built. The synthesis netlist changed twice during these runs (4,912 flops in
the first run, 4,825 after), which moves the outline by a few microns only.

Outline
=======

The floorplan script derives the outline from the netlist::

    Outline: own cells 449753 um2 with 4825 flops, final 613501 um2, SRAMs 1155200 um2, tiles 3038975 um2
    Outline: die 2823.84 x 2124.36 um = 5.999 mm2, aspect 1.33, 556 rows of 5841 sites,
             final utilization outside the tiles 62.0%

The SRAM column (six pairs of 2 x 136.97 um SRAMs, 70 um channels, 7.6 um
gaps) sets the height, and the area rule sets the width. The die is well
under 7 mm2 because the tile came out at 0.76 mm2 rather than 1.0 mm2. The
aspect is 1.33, not 1.5: at 1.5 the top would sit near 49%, below its
utilization floor, so the outline follows the floor.

Placement
=========

==  ==========================================================  ==========  =========
    run                                                         placed WNS  TNS
==  ==========================================================  ==========  =========
1   timing-driven placement, repair_design only, 50 um spine    -3.13 ns    -550 ns
2   read data registers held under their DOUT pins              -1.48 ns    -166 ns
3   as 2, with repair_timing before legalization                +0.31 ns    0
4   as 3, with the 100 um spine (kept)                          +0.31 ns    0
5   as 4, on the latest netlist                                 -0.49 ns    -2.77 ns
==  ==========================================================  ==========  =========

In run 1 the placer left the read data registers up to a millimetre from
their SRAMs. With the SRAM's clock-to-output at 5.53 ns (slow corner, with the 5%
derate) the read path then missed by 1.17 ns. Run 2 places each register
that a B_DOUT pin feeds in the first free row of the pair channel, under its
pin, before global placement, and the same path now has 0.60 ns in hand::

    5.53 ^ u_align.g_link[10].u_link.u_sram.u_macro/B_DOUT[19]
    slack 0.60 (MET)

The rest of run 1's misses were one loop through the read controller: a
link's frame marker register goes to the controller at the middle of the
column, whose decision returns to the unread counters and write enables of
every link, all in one cycle over up to 2 mm of wire. Repair at placement
(run 3) closes it at the estimate, but it is the first path to watch once
the tree and real parasitics are in. A register on the controller's
broadcast would take it off the critical list; the latency table has three
spare cycles.

The latest netlist (run 5) brought a new worst path. The resynchronization
request register in the configuration block drives the links, the read
controller and the stream registers, so its net runs from the south of the
die to the SRAM column and up the whole east strip, with stream word logic
behind it::

    u_config.resync -> _27930_ (inv_16, 1509/64 um) -> rebuffer3174 (2363/578 um)    2.16 ns of wire
    ... -> u_finish.g_stream[0].data_register[18]/D                                    slack -0.49

Cutting long wires at 500 um in repair_design gave -0.40 ns at placement and
-0.85 ns at global route, so it was not kept. The request is written by
software and one more cycle costs nothing, so a register copy of it beside
the SRAM column and another in the east strip would remove the path; that is
an RTL change. Without it the placed top misses the -0.33 ns aim by 0.16 ns.

Worst paths of run 4 at placement:

=======  ==============================================================  ==========================================
slack    path                                                            cause
=======  ==============================================================  ==========================================
+0.31    u_config.late_fraction -> 24 towers' late_limit                 one configuration register feeds all 24
                                                                         tower multipliers down the east strip
+0.59    u_reset_sync_tp.stage2 -> stream registers (recovery)           reset release across the die
+0.60    SRAM B_DOUT -> read data register                               SRAM clock-to-output, 5.53 ns of 6.47
=======  ==============================================================  ==========================================

At global route the worst slack is +0.23 ns in run 4 and -0.04 ns in run 5. The port
budgets hold with margin: links in 2.59 ns, streams out 2.45 ns, tile sample
inputs 1.54 ns.

Area and cells
==============

In run 5 placement grew the netlist from 27,721 to 40,642 instances. Of the
new cells 10,467 are buffers from timing-driven placement and repair, and
3,048 are tie cells, one for each tied SRAM pin. The top's own cells and the SRAMs fill
63.4% of the core outside the tiles after placement, above the 62% floor
before the tree is built.

Checks
======

The floorplan check passes on both levels (utilization, pair orientation
and channels, tile channels of 25 um, halos, pin sides, five top chains of
1,183 to 1,184 and 90 flops, the sixteen tile chains through the ports, and
TopMetal2 spacing). It rejects the planted faults of its test case. The
sign-off early run on the placed DEF ends SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed. Both supply nets pass check_power_grid.

Runtime on four threads: floorplan 1 s, placement about 10 s (global
placement 5 s, repair_timing 3 s), global route 2 s.

Not checked
===========

Static IR drop was not analysed: the tile view carries no power, so the
tiles' current through the top grid would be missing. Hold, the clock tree,
detailed routing and the fast corner are later stages. The count of repair
buffers has not been traced to its nets beyond the scan enable and reset
trees, which take a share of them.
