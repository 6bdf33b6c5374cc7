====================================
Hand-off views of the closed layouts
====================================

We built the hand-off set of both levels and read it back on copies of the
closed layouts. Their DEF and GDS files have the same checksums as the
inputs of the passing sign-off runs (``runs/signoff/``). Nothing was placed
or routed again, because make got ``-o`` on both final stages::

    make -o build/tile/tpg_tile.def -o build/tile/tpg_tile.gds \
         -o build/top/tpg_top.def -o build/top/tpg_top.gds \
         handoff handoff-check handoff-check-faults

At commit cff245a this wrote the abstracts, the corner parasitics, the
timing views and the SDC files of both levels, read each level back in
eight sessions and rejected all seven planted faults, in 49 s on four
threads.

Parasitics
==========

The kit gives the extractor one set of pattern rules, which is nominal,
and three sets derived from Magic's rules (min, nom and max) that its own
LibreLane setup leaves unused. The flow and the sign-off extract with the
pattern rules, and the sign-off makes its maximum and minimum RC corners by
multiplying the capacitance by 1.12 and 0.88. The hand-off SPEF files are
the final stage's extraction scaled the same way, with the values rewritten
and ``*C_UNIT`` left at 1 PF. Wire capacitance, summed over the nets:

=====  ======  =========  =========  =========  ========================
level  nets    min, pF    nom, pF    max, pF    sign-off's extraction,
                                                nominal
=====  ======  =========  =========  =========  ========================
top    41,576  476.31     541.26     606.21     528.52 pF, 41,572 nets
tile   24,653  205.31     233.31     261.30     227.04 pF, 24,653 nets
=====  ======  =========  =========  =========  ========================

The flow's extraction reads 2.4% (top) and 2.8% (tile) more capacitance
than the sign-off's own. We also extracted the tile once with each of the
Magic-derived sets. They gave 547.34, 627.63 and 699.69 pF, 2.7 times the
pattern rules at nominal, so they were not used. Their spread about their
own nominal (-12.8% and +11.5%) is close to the sign-off's factors.

Constraints
===========

Each hand-off SDC is written by the timer from a session that holds the
final database, all three corners with their parasitics, and the level's
drivers and mode constraints read after the clock tree. The sign-off
helper then turns each clock's port budgets into delays counted from one
register clock pin, the one nearest the mean arrival at all three corners.

The first files named the slow library on every ``set_driving_cell``,
because the cell was loaded from three libraries. A session with the fast
libraries alone stopped on them. The writer's output now has that option
removed, so each session takes the buffer from its own library, as the
constraints do.

Sorted line by line, each hand-off SDC equals the constraints as the
sign-off's own sessions wrote them out at the slow and the fast corner,
in both modes and at both levels. The only differences are the reference
pins, which the sign-off picks for each corner, and the unit of the port
load (``set_load`` 10.000000 there, 0.010000 here under
``set_units -capacitance pF``). The reference pins against the mean
register arrival (``build/*/reports/handoff_sdc_func.txt``, the same in
shift mode):

======  ======  =======  ==========  ==========  ================================================
level   clock   corner   mean, ns    pin, ns     reference pin
======  ======  =======  ==========  ==========  ================================================
top     clk_tp  slow     2.0804      2.0827      ``u_align.g_link[9].u_link.hold_first[8]``
top     clk_tp  typ      1.2989      1.2972
top     clk_tp  fast     0.8593      0.8599
top     pclk    slow     0.6302      0.6421      ``u_apb.prdata[26]``
top     pclk    typ      0.3976      0.4063
top     pclk    fast     0.2626      0.2697
tile    clk_tp  slow     1.5874      1.5868      ``g_lane[3].g_used.u_lane.late_sum[6]``
tile    clk_tp  typ      0.9803      0.9797
tile    clk_tp  fast     0.6347      0.6353
======  ======  =======  ==========  ==========  ================================================

The largest offset is 12 ps, on ``pclk`` at the slow corner, whose 91
registers leave few choices.

Read-back
=========

Each session loads one level from its hand-off netlist, the kit's LEF and
Liberty (cells, and SRAMs at the top), the tile's LEF and Liberty at the
top, one mode's SDC and one corner's SPEF. All eight passed. From
``build/handoff_check/tpg_top_func_slow/check.txt``::

    linked: 120875 instances, each with a LEF and a Liberty cell
    constraints: plain SDC with clocks clk_tp, pclk, every object query matched
    parasitics: every loaded net annotated; 384 drivers without parasitics have no load
    setup WNS 0.180 ns, TNS 0.000 ns
    hold WNS 0.404 ns, TNS 0.000 ns
    handoff check: PASS

The 384 drivers are the SRAMs' unused port A read data. Worst slack in ns,
beside the sign-off's:

=====  =====  ======  ==============  ==============  =============  =============
level  mode   corner  setup, read     setup,          hold, read     hold,
                      back            sign-off        back           sign-off
=====  =====  ======  ==============  ==============  =============  =============
tile   func   slow    +0.318          +0.403          +0.122         +0.188
tile   func   fast    +1.927          +1.920          +0.036         +0.051
tile   shift  slow    +19.335         +19.396         +0.122         +0.188
tile   shift  fast    +19.925         +19.963         +0.036         +0.051
top    func   slow    +0.180          +0.226          +0.404         +0.413
top    func   fast    +2.915          +2.888          +0.109         +0.110
top    shift  slow    +0.682          +0.785          +0.404         +0.413
top    shift  fast    +4.337          +4.343          +0.109         +0.110
=====  =====  ======  ==============  ==============  =============  =============

The read-back gives up to 0.10 ns less setup slack than the sign-off at the
slow corner, and the tile 15 ps less hold slack at the fast one. To find out
why, we ran the check script by hand, outside make, on the sign-off's
inputs. The sign-off reads
the cell Liberty from the OpenROAD flow's platform (revision 0.1.3), while
the flow, the views and the read-back read the kit's (revision 0.1.4). With
the sign-off's parasitics and the platform's Liberty, the hand-off SDC gives
the sign-off's figures: top slow setup +0.226 ns on the same path (read
controller into the address of SRAM 11), tile slow setup +0.403 ns and tile
fast hold +0.051 ns. With the kit's Liberty on the sign-off's parasitics the
tile reads +0.300 ns and +0.025 ns. So the newer cell library costs the tile
about 0.1 ns of setup and 26 ps of hold, and every figure is still met. The
top's fast hold read 15 ps better than the sign-off's on the sign-off's
parasitics, because its reference register, chosen on the flow's
extraction, lies that much later there than the sign-off's own choice.

Supply pins
===========

The top's LEF has 33 ``VDD`` and 33 ``VSS`` pin shapes on TopMetal2, each
4 um wide and running from x = 10.08 um to x = 2,810.88 um, with their
lower edges at y = 59.34 + 60 n um (``VDD``) and 29.34 + 60 n um (``VSS``).
The tile's pins are 6 ``VDD`` and 7 ``VSS`` straps on Metal5. The reports
of the passing sign-off runs give the static drop with every pin shape held
at the ideal supply: 0.132% (``VDD``) and 0.131% (``VSS``) at the top,
against 1.0%, and 0.070% and 0.041% in the tile, against 1.5%.

Timing views
============

The Liberty views are now written on the parasitics of their corner, slow
on maximum RC and fast on minimum. Before, every view was written on the
nominal extraction. We timed the top alone with each set of tile views and
compared the paths across a tile's edge with flat timing of the same
layouts (``make flat-timing``, functional mode):

======  =====================  ==========  ==========  ==========
corner  paths                  old views   new views   flat
======  =====================  ==========  ==========  ==========
slow    into a tile, setup     +0.820      +0.709      +0.702
slow    into a tile, hold      +0.741      +0.689      +0.697
slow    out of a tile, setup   +0.576      +0.369      +0.378
slow    out of a tile, hold    +0.479      +0.532      +0.526
fast    into a tile, setup     +4.285      +4.330      +4.326
fast    into a tile, hold      +0.217      +0.238      +0.244
fast    out of a tile, setup   +4.351      +4.435      +4.441
fast    out of a tile, hold    +0.168      +0.146      +0.142
======  =====================  ==========  ==========  ==========

The old slow view was 0.20 ns optimistic on ``cfg_rdata`` into the
configuration read register. The new views agree with flat timing within
9 ps on every row.

Clock figures in the views
--------------------------

The new views give these clock figures, in ns, at the smallest input slew
of their tables. The insertion delay runs from the clock pin to the
earliest and the latest sink, SRAM clock pins and tiles included.

======  ======  ======  ===============  ==============  ===============
level   clock   corner  insertion        minimum period  minimum pulse,
                                                         high / low
======  ======  ======  ===============  ==============  ===============
top     clk_tp  slow    1.524 to 2.160   6.486           0.661 / 0.561
top     clk_tp  typ     0.936 to 1.337   4.060           0.425 / 0.372
top     clk_tp  fast    0.610 to 0.900   2.733           0.278 / 0.246
top     pclk    slow    0.442 to 0.587   4.631           0.385 / 0.291
top     pclk    typ     0.280 to 0.377   3.001           0.240 / 0.177
top     pclk    fast    0.185 to 0.255   2.082           0.150 / 0.110
tile    clk_tp  slow    1.323 to 1.473   6.348           0.581 / 0.455
tile    clk_tp  typ     0.814 to 0.922   3.961           0.372 / 0.300
tile    clk_tp  fast    0.523 to 0.613   2.659           0.243 / 0.198
======  ======  ======  ===============  ==============  ===============

Planted faults
==============

Each case is the top in functional mode at the slow corner with one input
replaced, and each failed with its own reason:

=====================================  ===================================================
case                                   report line
=====================================  ===================================================
parasitics file missing                ``FAIL missing file: .../tpg_top_max.spef``
one buffer named ``sg13g2_unknown_1``  ``FAIL unresolved: tpg_top does not link``
SRAM Liberty left out                  ``FAIL unresolved: 12 instances without a Liberty
                                       cell``
net ``_00001_`` taken out of the SPEF  ``FAIL unannotated: 1 loaded net without
                                       parasitics``
``constraints/tpg_top_func.sdc``       ``FAIL not SDC: 15 commands``, first ``source``,
                                       then ``at_mean_arrival``
the tile's SDC on the top              ``FAIL unmatched: 2347 object lookups finding
                                       nothing``
``clk_tp`` period 3 ns                 ``FAIL setup slack -3.486 ns``
=====================================  ===================================================

The missing-Liberty case passed at first, with unchanged slack, because
the timer names an instance without Liberty ``NULL`` rather than leaving
the property empty, and the SRAM paths simply dropped out. The check now
takes both. The checksum list was seen to fail by hand only, on a copy of
the hand-off folder with one SDC edited and one SPEF removed.

Not checked
===========

The typical corner was not read back. The corner parasitics are the
nominal extraction scaled, not extractions with the kit's max and min
rules, and crosstalk was not analysed. The GDS and the top's LEF were only
collected and checksummed here, and were not read by a chip-level tool.
The views are written without the path exceptions that end on or pass a
port (the tool warns that the model may be too tight), so the bounds on
``scan_out`` in functional mode are not in them. The top's layout was
built against the old tile views, and neither its layout nor its sign-off
has been run against the new ones. CI does not run these targets, because
they need the top's final stage, which CI does not build.
