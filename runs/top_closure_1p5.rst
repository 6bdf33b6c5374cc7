Both levels: closure on the 1.5:1 outline
=========================================

After the outline moved to 2,919.84 x 1,950.48 um and the RTL gained the
wait-and-drop rule, the tile and the top were taken back to sign-off by
class. Each row below is a sign-off run (``--only`` subsets and whole runs,
each with its own output folder) on the layout that the flow gave at that
point; the fixes are in the flow and apply from the floorplan on.

===  ======  ===================================  =================================  ===========================================
run  level   sign-off result                      cause                              fix
===  ======  ===================================  =================================  ===========================================
1    tile    all layout checks pass; bench,       the bench still expected the old   bench brought to the new rule (E2)
             coverage, mutants, gate simulation   drop counts
             fail on ``test=loss``
2    top     recovery in shift mode -1.165 ns,    rst_tp_n through the               setup repaired in the shift session too
             612 endpoints                        synchronizers' bypass to the link  (-0.94 to +3.09 ns there)
                                                  registers' resets, on chains of
                                                  small slew buffers; the flow
                                                  repaired only hold in shift mode
3    top     hold -0.014 ns (3 endpoints,         the flow extracted with the        via resistance of the LEF for estimates
             scan data pins); 4 pins over the     platform's via resistance, a       and extraction at both levels; an ECO
             slew limit (3.01 against 2.51 ns)    tenth of the LEF's, which the      stage at the top repairs slew (10% in
                                                  sign-off takes; the write data     hand) and hold (0.03 ns) on the
                                                  into port A runs up to 460 um on   extraction scaled by corner; the final
                                                  one gate                           stage times on the scaled extraction
4    top     flat clock check: 0.306 ns across    with the LEF's vias the top's      a buffer on each tile's clock pin after
             a tile's edge against 0.3            registers end 0.12 ns after the    the tree: 0.193 ns
                                                  tiles' on average
5    top     clock-pin slew 167 ps at typical     one leaf of the tree before run 4  gone after run 4's tree (clocks pass)
             (limit 150)
6    top     port buffer check: rst_tp_n meets    repair after the tree moved a      port nets held from repair once
             logic beside its buffer              bypass mux and a flop onto the     buffered
                                                  port's own net
7    tile    SIGNOFF PASS (setup +0.186 ns,       \-                                 \-
             hold +0.048 ns)
===  ======  ===================================  =================================  ===========================================

The via resistance explains a gap between the flow and the sign-off that
the flow had covered with margins. On the layout of run 3 the flow read
the worst hold path (a scan data pin behind a gated clock) at +0.11 ns and
the sign-off at -0.014 ns; the flow's own extraction with the LEF's via
values gave -0.05 ns on the same path with the kit's Liberty. With the
LEF's values the tile's flow timing moved from setup +0.529/hold +0.039 ns
to +0.265/+0.019 ns. One difference stays: the flow times with the kit's
cell Liberty and the sign-off with the flow platform's copy of it; on that
hold path the two gave -0.04 and -0.01 ns on the sign-off's parasitics.

Run 2's shift-mode reset bound and run 6's port nets were met before on
the 1.39 outline. They failed here because the link logic moved (run 2)
and because timing repair took another path after the tree (run 6); both
are now fixed in the flow rather than left to the placement.

The DRC and LVS of the kit's decks passed on the top with the 1.96 um gap
between SRAM pairs (run 5, extra DRC rules left out as in every routine
top run).

Not checked here
================

The figures of the final sign-off runs are in ``runs/signoff/`` and the
run table. Metal density was not checked at either level.
