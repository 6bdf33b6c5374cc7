=====================================
Scan shift and equivalence, routed
=====================================

Both checks read the final netlists of the layout: the routed tile, and the
routed top with the routed tile netlist under each of the four tile
instances. They run in CI after the layout, as ``make scan-shift``,
``make scan-shift-fault``, ``make equiv-tile`` and ``make equiv-top``.

Scan shift
==========

The testbench holds ``scan_en`` and ``scan_mode`` high and both resets
inactive, ties every functional input low and clocks at the 40 ns shift
period. Each chain gets a 16-bit marker that carries its index, then 0011
repeated. The marker must reach ``scan_out`` after exactly the chain
length, and every later bit must match, with no X. The pclk chain is
shifted on pclk alone, then the clk_tp chains on clk_tp alone, and the
chains of the idle clock must hold still. A flop of the wrong clock inside
a chain would stay put and break its pattern.

The lengths come from the stitch reports. Before the simulation, the
members of the reports are matched one to one with the scan flops of each
netlist, so that no flop is left off a chain, and the top must hold the
four tile instances. The simulator is the team's four-state simulator
(Tools, Steps), with the kit's Verilog models of the standard cells and the
SRAM read from the PDK at run time, at zero delay with the specify blocks
off. The Verilator fallback was not needed.

=========  ======  ==========  ===================  ======
chains     clock   flops       path                 result
=========  ======  ==========  ===================  ======
tile 0-3   clk_tp  1,117 each  tile ports           PASS
top 0-15   clk_tp  1,117 each  through u_tile_0..3  PASS
top 16-19  clk_tp  1,184 each  top flops            PASS
top 20     pclk    90          top flops            PASS
=========  ======  ==========  ===================  ======

The top shifted 122 cycles on pclk and 1,216 on clk_tp. From the log::

    SCAN chain 15 clk_tp length 1117 marker 1117 PASS
    SCAN chain 19 clk_tp length 1184 marker 1184 PASS
    SCAN chain 20 pclk length 90 marker 90 PASS
    SCAN PASS 21 chains

The planted fault ties the scan input of the middle flop of tile chain 2
(flop 558 of 1,117) low in a copy of the tile netlist. The check fails on
that chain alone, as it must::

    SCAN chain 2 clk_tp length 1117 marker -1 mismatches 14 from cycle 1117 moved 0 FAIL

As a one-off test outside CI, flop 45 of the pclk chain was clocked from
``clk_tp`` in a copy of the top netlist. Chain 20 failed (marker not seen,
32 mismatches) and the other 20 chains passed.

Equivalence
===========

The reference is written from the RTL of each level, the top with
``tpg_tile`` as a black box. The scan outputs are taken off the reference
and off a copy of the netlist, since the RTL ties them and the chains are
stitched in the layout, and ``scan_en`` is held at 0. The top lists both
clocks, so its control rule is off. The proof compares registers freely
(not one to one) and the golden's X values must hold for any value. Fill
cells are dropped and antenna diodes let off.

========  =================================================  ==================
level     result                                             boxes
========  =================================================  ==================
tile      EQUIVALENT (exit 0)                                none
top       EQUIVALENT (exit 0) against the RTL it was built   4 tiles, 12 SRAMs
          from
top       NOT-EQUIVALENT (exit 1) against the working RTL,
          first at ``apb_prdata[0]``
========  =================================================  ==================

The top was routed before the reset was taken off the configuration
read-data register. The checker found that difference at the clear pins of
``u_config.read_data`` and the target failed. Against the RTL from which
the netlist was synthesized (the last committed version) the same target
passed. It will pass on the working RTL once the top is synthesized and
routed again. As a one-off test outside CI, one NAND2 of the tile netlist
copy was turned into a NOR2, and the checker answered NOT-EQUIVALENT
(exit 1) in 21 s.

Runtime
=======

On four threads: ``scan-shift`` 3.6 s for both levels, ``scan-shift-fault``
1.1 s, ``equiv-tile`` 4.1 s, and ``equiv-top`` 6.9 s to a pass, 34 s to the
difference above. One run of the fault case took 41 s while other jobs
were loading the machine. The time limit of a proof is 1,200 s.

Not covered
===========

The shift runs at zero delay, so it says nothing about hold in the shift
path, which is left to the shift-mode timing. No capture cycle, pattern
generation or fault coverage was run. ``scan_en`` never switches, the
resets are never asserted in scan mode, and the SRAMs are only held off.
The equivalence proof holds ``scan_en`` at 0, so the shift path is covered
by the simulation alone. At the top, the tiles' contents are outside the
proof, which rests on ``equiv-tile``, and with the control rule off,
glitches and clock crossings are left to the sign-off checks.
