====================================
Hand-off views of the closed layouts
====================================

We built the hand-off set of both levels on the final layouts, made by the
flow of commit e387737, and read it back. The DEF and GDS files of both
levels had the same checksums before and after the run, and the same as
the inputs of the sign-off runs on these layouts, which both ended in
SIGNOFF PASS. Nothing was placed or routed again::

    make handoff THREADS=4
    make handoff-check handoff-check-faults THREADS=4

The first command wrote the top's abstract, corner parasitics, timing views
and SDC files and collected both levels, in 23 s. The tile's views were
already current and were only collected. The second read each level back
in eight sessions, all passing, checked the checksum lists and rejected
all seven planted faults, in 10 s.

Parasitics
==========

The kit gives the extractor one set of pattern rules, which is nominal.
The flow and the sign-off extract with them, and the sign-off makes its
maximum and minimum RC corners by multiplying the capacitance by 1.12 and
0.88. The hand-off SPEF files are the final stage's extraction scaled the
same way, with the values rewritten and ``*C_UNIT`` left at 1 PF. Wire
capacitance, summed over the nets:

=====  ======  =========  =========  =========  ========================
level  nets    min, pF    nom, pF    max, pF    sign-off's extraction,
                                                nominal
=====  ======  =========  =========  =========  ========================
top    45,883  487.97     554.52     621.06     538.76 pF
tile   24,457  216.72     246.27     275.82     239.97 pF
=====  ======  =========  =========  =========  ========================

The flow's extraction reads 2.9% (top) and 2.6% (tile) more capacitance
than the sign-off's own. The kit's Magic-derived rule sets stay unused,
because on an earlier tile layout they gave 2.7 times the capacitance of
the pattern rules.

Constraints
===========

Each hand-off SDC is written by the timer from a session that holds the
final database, all three corners with their parasitics, and the level's
drivers and mode constraints read after the clock tree. Each clock's port
budgets are then counted from one register clock pin, the one nearest the
mean arrival at all three corners. The driving cells carry no library
name, so that a session with one corner's libraries takes its own buffer.

Sorted line by line, each hand-off SDC equals the constraints as the
sign-off runs on the final layouts wrote them out, at all three corners,
in both modes and at both levels. The only differences are the reference
pins, which the sign-off picks for each corner, and the unit of the port
load (``set_load`` 10.000000 there, 0.010000 here under
``set_units -capacitance pF``). The reference pins against the mean
register arrival (``build/*/reports/handoff_sdc_func.txt``, the same in
shift mode):

======  ======  =======  ==========  ==========  ============================================================
level   clock   corner   mean, ns    pin, ns     reference pin
======  ======  =======  ==========  ==========  ============================================================
top     clk_tp  slow     2.2410      2.2350      ``u_finish.g_tower[4].u_tower.deep_et[1]``
top     clk_tp  typ      1.4393      1.4433
top     clk_tp  fast     0.9808      0.9863
top     pclk    slow     0.6856      0.6875      ``u_apb.held_write_data[26]``
top     pclk    typ      0.4314      0.4311
top     pclk    fast     0.2859      0.2854
tile    clk_tp  slow     1.4699      1.4691      ``g_lane[3].g_used.u_lane.u_constants.g_depth[0].pedestal_word[18]``
tile    clk_tp  typ      0.9230      0.9233
tile    clk_tp  fast     0.6102      0.6108
======  ======  =======  ==========  ==========  ============================================================

The largest offset is 6 ps, on the top's ``clk_tp`` at the slow corner.

Read-back
=========

Each session loads one level from its hand-off netlist, the kit's LEF and
Liberty (cells, and SRAMs at the top), the tile's LEF and Liberty at the
top, one mode's SDC and one corner's SPEF. From
``build/handoff_check/tpg_top_func_slow/check.txt``::

    linked: 122535 instances, each with a LEF and a Liberty cell
    constraints: plain SDC with clocks clk_tp, pclk, every object query matched
    parasitics: every loaded net annotated; 384 drivers without parasitics have no load
    setup WNS 0.237 ns, TNS 0.000 ns
    hold WNS 0.288 ns, TNS 0.000 ns
    handoff check: PASS

The 384 drivers are the SRAMs' unused port A read data. Worst slack in ns,
beside the sign-off's on the same layouts:

=====  =====  ======  ==============  ==============  =============  =============
level  mode   corner  setup, read     setup,          hold, read     hold,
                      back            sign-off        back           sign-off
=====  =====  ======  ==============  ==============  =============  =============
tile   func   slow    +0.121          +0.186          +0.141         +0.191
tile   func   fast    +1.866          +1.904          +0.019         +0.048
tile   shift  slow    +19.381         +19.429         +0.141         +0.191
tile   shift  fast    +19.936         +19.968         +0.019         +0.048
top    func   slow    +0.237          +0.448          +0.288         +0.322
top    func   fast    +2.842          +2.890          +0.086         +0.120
top    shift  slow    +1.733          +1.781          +0.288         +0.322
top    shift  fast    +4.599          +4.626          +0.086         +0.120
=====  =====  ======  ==============  ==============  =============  =============

The read-back reads less slack everywhere, by up to 0.21 ns of setup at
the top and 34 ps of hold. The sign-off reads the cell Liberty of the
OpenROAD flow's platform (revision 0.1.3), while the flow, the views and
the read-back read the kit's (revision 0.1.4). We ran the check script
once more by hand, outside make, on the hand-off files with the
platform's cell Liberty in place of the kit's:

=====  ======  ==============  ==============  ==============
level  corner  check           kit Liberty     platform
                                               Liberty
=====  ======  ==============  ==============  ==============
tile   slow    setup           +0.121          +0.193
tile   fast    hold            +0.019          +0.047
top    slow    setup           +0.237          +0.382
top    fast    hold            +0.086          +0.118
=====  ======  ==============  ==============  ==============

So the newer cell library accounts for the tile's whole gap and for the
top's hold gap. At the top's slow corner it accounts for 0.15 ns of the
0.21 ns. The worst setup path of both read-back runs is a link's
``started`` flag into its holding register, through a ``sg13g2_nor2_1``
that drives 99 fF. The sign-off reads that path at +0.520 ns, and its own
worst is the read data of tile 0 into the configuration read register
(+0.448 ns). The remaining 0.07 ns were not taken apart. The flow's
extraction has 2.9% more capacitance than the sign-off's (above). The tile's fast hold of +0.019 ns
is a port path (``in_sample[79]`` into its L0 register) under the
stand-alone budget. In the top the worst hold into a tile's L0 registers
reads +0.214 ns flat.

Supply pins
===========

The top's LEF has 32 ``VDD`` and 32 ``VSS`` pin shapes on TopMetal2, each
4 um wide and running from x = 10.08 um to x = 2,909.76 um, with their
lower edges at y = 59.34 + 60 n um (``VDD``) and 29.34 + 60 n um (``VSS``),
n = 0 to 31. The tile's pins are 6 ``VDD`` and 6 ``VSS`` straps on Metal5.
The sign-off runs on the final layouts give the static drop with every pin
shape held at the ideal supply: 0.141% (``VDD``) and 0.105% (``VSS``) at
the top, against 1.0%, and 0.070% and 0.056% in the tile, against 1.5%.

Timing views
============

The Liberty views are written on the parasitics of their corner, and the
top was laid out and signed off against the tile's views on corner
parasitics. We timed the top alone on its hand-off netlist, SPEF and SDC
with the tile's views, by hand outside make, and compared the worst path
across a tile's edge with flat timing of the same layouts (``make
flat-timing``, functional mode):

======  =====================  ==========  ==========
corner  paths                  views       flat
======  =====================  ==========  ==========
slow    into a tile, setup     +0.476      +0.463
slow    into a tile, hold      +0.758      +0.776
slow    out of a tile, setup   +0.389      +0.409
slow    out of a tile, hold    +0.777      +0.762
fast    into a tile, setup     +4.202      +4.195
fast    into a tile, hold      +0.203      +0.214
fast    out of a tile, setup   +4.459      +4.470
fast    out of a tile, hold    +0.228      +0.219
======  =====================  ==========  ==========

The views agree with flat timing within 20 ps. Where they read better than
flat, it is by 15 ps at most (hold out of a tile at the slow corner), and
by 14 ps at most for the configuration and reset paths into a tile, which
the table folds into the read data row.

Clock figures in the views
--------------------------

The views give these clock figures for the rising edge, in ns, at the
smallest input slew of their tables. The insertion delay runs from the
clock pin to the earliest and the latest sink, SRAM clock pins and tiles
included.

======  ======  ======  ===============  ==============  ===============
level   clock   corner  insertion        minimum period  minimum pulse,
                                                         high / low
======  ======  ======  ===============  ==============  ===============
top     clk_tp  slow    1.618 to 2.535   6.429           0.966 / 0.822
top     clk_tp  typ     1.011 to 1.625   3.971           0.760 / 0.672
top     clk_tp  fast    0.673 to 1.098   2.689           0.612 / 0.559
top     pclk    slow    0.563 to 0.613   3.681           0.390 / 0.306
top     pclk    typ     0.357 to 0.391   2.488           0.244 / 0.191
top     pclk    fast    0.238 to 0.268   1.812           0.154 / 0.116
tile    clk_tp  slow    1.218 to 1.380   6.452           0.556 / 0.473
tile    clk_tp  typ     0.764 to 0.884   4.033           0.359 / 0.317
tile    clk_tp  fast    0.504 to 0.597   2.724           0.239 / 0.213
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
``clk_tp`` period 3 ns                 ``FAIL setup slack -3.429 ns``
=====================================  ===================================================

The check takes an instance whose Liberty cell reads ``NULL`` as well as
one with an empty property, because the missing-Liberty case first passed
with the SRAM paths simply dropped out. The checksum list was seen to fail
by hand only, on an earlier layout, on a copy of the hand-off folder with
one SDC edited and one SPEF removed.

Other runs for the integration notes
====================================

The power and scan figures of the integration notes come from two own
checks run again on the final layouts after the hand-off run.
``make power-routed`` (30 s) gave 254.77 mW in cells and clock tree and
109.49 mW in the SRAMs under the full workload at the typical corner,
idle at 15.3% and 25% occupancy at 37.1% of full, within their limits of
16% and 45%. ``make scan-shift-top`` shifted all 21 chains of the top's final
netlist (1,117 flops on each tile chain, 1,185, 1,186, 1,185, 1,186 and
91 on the top's own). The tile's shift run on its final netlist passed
4 of 4 chains.

Not checked
===========

The typical corner was not read back. The corner parasitics are the
nominal extraction scaled, not extractions with corner rules, and
crosstalk was not analysed. The GDS and the top's LEF were only collected
and checksummed here, and were not read by a chip-level tool. The views
are written without the path exceptions that end on or pass a port (the
tool warns that the model may be too tight), so the bounds on
``scan_out`` in functional mode are not in them. The last 0.07 ns between
the read-back and the sign-off at the top's slow corner are not explained.
The comparisons against flat timing and with the platform's Liberty were
run by hand and are not repeated by any make target. CI does not run
these targets, because they need the top's final stage, which CI does not
build.
