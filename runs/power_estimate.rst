Power estimate and gating share
===============================

This record covers the trial power estimate that the plan asks for before the
outline is frozen, a first run of the same script on the routed databases,
the share of flops behind clock gates, and the four-state reset check. The
power targets are the requirements' ones for standard cells and clock tree:
idle at most 16% of full load and 25% occupancy at most 45%.

How the figures are made
------------------------

``make power-estimate`` runs the testbench three times in the simulator
(``+test=workload``, ``+test=partial`` and ``+test=idle``). A small module
beside the testbench, ``scripts/power_ratio_window.sv``, waits for the first
valid stream word, lets 160 ``clk_tp`` cycles pass and then dumps the design
for 2,000 cycles (13.3 us, 500 frames), so the window holds steady traffic
only. The testbench itself writes no file. All three runs ended with
``BENCH PASS``.

``scripts/power_ratio.py activity`` maps the dump onto the gate netlists.
Register names survive synthesis, so each flop's ``Q`` pin gets the toggle
count and time at 1 of its RTL register bit. The kit cells that the RTL
places itself (clock gates, the reset bypass muxes, the SRAMs' scalar pins)
take their pins from the same cells in the dump, and the top's inputs from
its ports. Every flop was found:

=========  ===========  ==============  ===================
level      flops        from the dump   kit cells from dump
=========  ===========  ==============  ===================
tpg_tile   4,468 (x4)   4,468 (x4)      157 (x4)
tpg_top    4,826        4,826           143
=========  ===========  ==============  ===================

That is 26,467 pins, 6.4% of the 411,207 pins of the synthesized block. The
power engine propagates the rest from them through each cell's Liberty
function (probabilities and densities, so glitches are not counted). Clock
roots toggle at the SDC clock rates, and every gated clock carries the
activity that the simulation gave its gate.

``scripts/power_ratio.tcl`` then runs in the layout tool: typical Liberty
(1.2 V, 25 C), the tile and top netlists linked as one hierarchy with four
tile instances, the top's functional SDC (``scan_en`` and ``scan_mode`` at
0), propagated clocks, ``read_saif -scope tpg_tb/dut`` and ``report_power``.
The targets count everything but the SRAM macros.

The synthesized netlists have no wires and no clock tree, so two estimates
stand in for them. Every net gets 2.1 fF per sink, the figure of the
synthesis run's own wire estimate. ``scripts/power_ratio.py tree`` writes
netlist copies with a buffer tree of ``sg13g2_buf_8`` at a fanout of 20 on
every clock net (243 buffers per tile, 292 at the top). With
``POWER_STAGE=routed`` (``make power-routed``) the same script reads the
routed netlists and their SPEF (the tile's under each ``u_tile_N``) instead,
and neither estimate is used.

Results
-------

Trial estimate, synthesized netlists, and the first routed run. The routed
run took the databases that stood in the build folder at the time: the tile
after its first clean route and the top after its first route.

=========  ==========  ==========  ========  =========  ==========  ========
workload   cells mW    clock mW    of full   cells mW   clock mW    of full
           (trial)     (trial)     (trial)   (routed)   (routed)    (routed)
=========  ==========  ==========  ========  =========  ==========  ========
full       195.98      17.97       100%      248.56     32.94       100%
partial    64.78       9.11        33.1%     89.44      19.13       36.0%
idle       18.94       5.19        9.7%      34.24      13.27       13.8%
=========  ==========  ==========  ========  =========  ==========  ========

Both ratios meet their limits in both runs. The clock column is the clock
group of the report (tree buffers and clock gates); the flops' own clock pins
sit in the sequential group. The routed tree draws 2.6 times the estimated
tree at idle, and the scan flops raise the sequential power, which together
move the idle ratio from 9.7% to 13.8%, with 2.2 points left below the limit.
Idle, routed, from the report::

    Sequential           1.15878e-02 2.73045e-03 1.54812e-05 1.43337e-02  10.0%
    Combinational        2.15939e-03 4.46959e-03 1.33130e-05 6.64230e-03   4.6%
    Clock                6.55261e-03 6.71152e-03 2.93641e-06 1.32671e-02   9.3%
    Macro                1.08833e-01 0.00000e+00 1.91340e-06 1.08835e-01  76.1%

Two further trial runs show how much the estimates matter:

=====================================  ========  ========
trial estimate                         partial   idle
=====================================  ========  ========
as above (fanout 20, 2.1 fF a sink)    33.1%     9.7%
tree fanout 10 (555 a tile, 570 top)   33.7%     10.4%
4.2 fF a sink                          32.3%     9.1%
=====================================  ========  ========

The SRAMs draw 108.8 to 112.9 mW in every workload, since the macro's
Liberty power follows its clock pins rather than its accesses. They are
outside the targets, and their figure rests on the macro's typical Liberty
model, so it is an estimate.

Gated flops
-----------

``make gating-share`` traces each flop's clock pin back through buffers and
inverters and counts it as gated when it reaches an integrated clock gate.
The same figures came from the synthesized and the routed netlists:

=========  ======  =======  =======  =======
level      copies  flops    gated    share
=========  ======  =======  =======  =======
tpg_tile   4       4,468    4,397    98.4%
tpg_top    1       4,826    4,561    94.5%
whole              22,698   22,149   97.6%
=========  ======  =======  =======  =======

The share must be at least 90% for the whole block.

Four-state reset check
----------------------

``make xcheck`` runs ``scripts/xcheck.sv`` in the simulator in four states:
every register and both resets start unknown, both resets are held low for
8 ``pclk`` cycles (the specification's minimum) with both clocks running, and
from the last cycle of the reset on, ``stream_valid``, ``stream_frame``,
``stream_data``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
checked on every falling edge of either clock. After the release it reads
the global registers, one word of each kind of channel constant and an
unmapped address. It passed, and every register read back its reset value.
The kit's own Verilog models of ``sg13g2_slgcp_1``, the other cells and the
SRAM are read from the PDK at run time.

Cases that must fail
--------------------

``make negative-tests`` runs each check on a bad input from tests/cases and
expects it to fail:

==================  ===================================================  ====================
check               bad input                                            result
==================  ===================================================  ====================
power ratios        idle run with random link samples forced in every    idle 52.5%, FAIL
                    cycle
gating share        two flops, one on the bare clock                     50.0%, FAIL
four-state check    reset synchronizer with its reset removed (patch)    unknown outputs, FAIL
==================  ===================================================  ====================

A missing input also fails: the power script stops with ``FAIL`` when a
netlist, constraint, SPEF or activity file is missing, and the ratio check
when a report is missing or holds no pin from the dump.

What is not covered
-------------------

* The trial figures rest on the wire and tree estimates. The routed run
  replaces both, but its layouts were not final.
* Typical corner only, functional mode only. Glitch power is not counted.
* SRAM power is excluded from the targets.
* The four-state check runs with the links idle. Stream words under traffic,
  which carry SRAM contents, are not checked for unknowns.

Routed run on the final layouts
-------------------------------

We repeated the routed run on the final routed netlists and SPEF of both
levels: the tile from its final stage and the top from its rebuild on the
current tile views, with the sources at commit 95834e3. The run is
``make power-estimate POWER_STAGE=routed``, which is what
``make power-routed`` calls, with ``POWER_TILE_NETLIST``,
``POWER_TOP_NETLIST`` and ``POWER_SPEF`` pointing at copies of the files
below, so that the build folders were only read. The three testbench runs
were repeated on the same sources, and each ended with ``BENCH PASS``.

=============  =====================  ==========================
level          file                   SHA-256 (first 12 digits)
=============  =====================  ==========================
tpg_tile (x4)  ``tpg_tile.v``         ``097bbea0d7fd``
tpg_tile (x4)  ``tpg_tile.spef``      ``0b16b408d6f7``
tpg_top        ``tpg_top.v``          ``ce63c9b8cb2e``
tpg_top        ``tpg_top.spef``       ``2d0f0c92b3b5``
=============  =====================  ==========================

The cells column counts every cell but the SRAMs, the clock group
included, and is the figure that the ratios use:

=========  ==========  ==========  ========  ========  ================
workload   cells mW    clock mW    SRAM mW   of full   first routed run
=========  ==========  ==========  ========  ========  ================
full       248.95      33.30       109.49    100%      100%
partial    90.05       19.48       109.23    36.2%     36.0%
idle       35.07       13.64       108.84    14.1%     13.8%
=========  ==========  ==========  ========  ========  ================

Both ratios meet their limits: partial at 36.2% against 45%, and idle at
14.1% against 16%, which leaves 1.9 points. The final layouts draw
0.4 to 0.8 mW more than the first routed ones, mostly in the clock group.
Idle, from the report::

    Sequential           1.15799e-02 2.74755e-03 1.54759e-05 1.43429e-02  10.0%
    Combinational        2.40128e-03 4.67323e-03 1.35332e-05 7.08804e-03   4.9%
    Clock                6.27743e-03 7.35957e-03 2.92560e-06 1.36399e-02   9.5%
    Macro                1.08833e-01 0.00000e+00 1.91340e-06 1.08835e-01  75.6%

``make gating-share`` on the same routed netlists gave the same figures as
before: 98.4% in each tile, 94.5% at the top and 97.6% for the whole
block, against at least 90%.

The SPEF covers every driver but 390. Of these, 384 are SRAM ``A_DOUT``
pins, which drive nothing. The other six are leaf buffers of the top's
``clk_tp`` tree (``clkbuf_leaf_31``, ``_40``, ``_41``, ``_58``, ``_59`` and
``_60``) whose nets have no sink in the routed netlist, so no wire is
missing from the figures, but those buffers serve no register and still
toggle. The run was at the typical corner and in functional mode only,
glitches are not counted, and the SRAM figures rest on the macro's typical
Liberty model, so they are estimates.
