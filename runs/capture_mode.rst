============
Capture mode
============

The top now has a third timing mode, ``capture``, with ``scan_mode`` at 1,
``scan_en`` at 0 and both clocks at their functional periods. It has its own
constraints (``constraints/tpg_top_capture.sdc``), a sign-off mode, flat
timing sessions, a hand-off SDC and read-back sessions. The hand-off also
gained a description of the scan chains of each level. The tile keeps
``func`` and ``shift``, since it has no ``scan_mode`` input.

We ran everything on the release 1.4 layouts (record "Release 1.4"), with
``make -o`` on the layout files so that nothing was placed or routed again::

    signoff run signoff/tpg_top.toml --only timing,crossings --out build/so_capture -j 4
    make flat-timing clock-spread THREADS=4
    make scan-chains-fault handoff handoff-check handoff-check-faults THREADS=4

The sign-off run ended in SIGNOFF PARTIAL with all nine checks that it ran
passing (crossings, parasitics, electrical, corners, slack, constrained,
clocks, exceptions, sdc), in 6 min 23 s. The six flat sessions took 30 s,
the hand-off 35 s and the fifteen read-back sessions 9 s.

Results
=======

===================  =======  ===========  ===========  ==============================
run                  mode     setup, slow  hold, fast   reset, slow
===================  =======  ===========  ===========  ==============================
sign-off timing      func     +0.337 ns    +0.112 ns    +1.742 ns, release registers
sign-off timing      capture  +0.337 ns    +0.138 ns    +1.037 ns, from ``rst_tp_n``
flat timing          func     +0.110 ns    +0.082 ns    +1.325 ns into the tiles
flat timing          capture  +0.110 ns    +0.082 ns    +0.127 ns into the tiles
hand-off read-back   func     +0.110 ns    +0.100 ns    \-
hand-off read-back   capture  +0.110 ns    +0.116 ns    \-
===================  =======  ===========  ===========  ==============================

The reset column gives the recovery slack in the sign-off and the setup
slack of the class "top to tile, reset" in flat timing. Clock spread
across the tiles' edges is 0.258 ns at slow and 0.200 ns at fast in every
mode (bound 0.300 ns).

Setup is the same in both modes, because the worst path in each run lies
in the read controller or on a link input, which ``scan_mode`` does not
touch. Two things change in capture. First, the reset trees are timed from
the ports, since the synchronizers are bypassed. The sign-off, which takes
the tiles as Liberty views, finds its worst reset pin in the link strip::

    pass recovery/capture/slow_1p08V_125C: 1.0365 ns (at least 0), rst_tp_n to
      u_align.g_link[3].u_link.input_data[9]$_DFF_PN0_/RESET_B

Flat timing follows the port into the tiles' own reset trees, where the
margin to the 6.666 ns bound is smallest::

    top to tile, reset          0.127           rst_tp_n -> u_tile_2/g_lane[0].g_used.u_lane.l3_product_low[4]$_DFF_PN0_/RESET_B

Second, nothing is timed into the SRAMs, because their enables are held
low (flat timing's class "into SRAM" has no path in capture). The worst
hold at the fast corner therefore moves from the SRAM write data
(``A_DIN``, +0.112 ns in the sign-off) to a scan data input
(``u_align.g_link[1].u_link.read_word[13]``, ``SCD``, +0.138 ns).

Crossings in capture come under the same entries as in ``func``, but for
the reset ports, which reach every reset pin and the APB slave's
synchronizer through the bypass and are listed as ``other`` in shift and
capture (5,586 crossings in capture). The synchronizer entry for the
``clk_tp`` release register finds no crossing in capture, because the
bypass takes its place. The entry for the tiles' ``scan_in`` pins now
covers capture too (16 crossings in each mode).

Chain description
=================

``make handoff`` wrote ``tpg_tile_scan_chains.txt`` (4 chains of 1,117
cells) and ``tpg_top_scan_chains.txt`` (21 chains, 23,532 cells: 16 tile
chains of 1,117, chains 16 to 19 of 1,389, 1,390, 1,389 and 1,390, and
chain 20 of 102 on ``pclk``), with every link found in the final DEF. Of the links into a flop's ``SCD``, the tile has 4,214
direct, 248 through buffers or hold delay cells and 6 through an inverter
pair that synthesis shares with the functional logic; the top's own chains
have 1,451, 4,190 and 19.
``make scan-chains-fault`` cut tile chain 2 at flop 558 of 1,117 in a copy
of the DEF, and the writer refused it::

    scan chains: FAIL: build/handoff_check/scan_chains_fault/tpg_tile.def: chain 2 flop 558
      (g_lane[2].g_used.u_lane.u_constants.g_depth[1].slew_lo_word[9]$_DFF_PN0_): SCD is driven by nothing,
      expected g_lane[2].g_used.u_lane.u_constants.g_depth[1].slew_hi_word[9]$_DFF_PN0_/Q

Not checked
===========

* No capture cycle was simulated, and no test patterns or fault coverage
  exist yet.
* That the ``reset`` scheme fails in capture was not tried. The entry keeps
  ``func`` alone, as the sign-off command's notes on reset bypasses advise.
* The whole sign-off was not run, and ``make scan-shift`` was not run again,
  since the layouts are those of release 1.4.
