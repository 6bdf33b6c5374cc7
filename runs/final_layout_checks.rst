=====================================
Own checks on the closed layouts
=====================================

The project's own checks were run again on the routed tile (unchanged since
the tile's sign-off) and on the top after its closure (record "Top: reset
trees, SRAM clock buffers and the gate"), rebuilt from the frozen RTL of
commit 291f135, with ``make -o`` on the layout files so that nothing was
rebuilt. Every check passed. A first round on the layout of commit e27f34d
(one reset release register per region inside the synchronizer) gave idle
14.4%, partial 36.4% and flat slow setup +0.318 ns.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
flat timing, func, slow                setup +0.180 ns, hold +0.281 ns, TNS 0
flat timing, func, fast                setup +2.887 ns, hold +0.052 ns, TNS 0
flat timing, shift, slow               setup +0.682 ns, hold +0.281 ns
flat timing, shift, fast               setup +4.337 ns, hold +0.052 ns
clock spread across tile edges         0.117 ns at slow, 0.085 ns at fast (bound 0.300)
TopMetal2 spacing                      pass, no line wider than 5 um
scan shift, tile                       4 chains of 1,117, pass
scan shift, top                        16 tile chains of 1,117, 1,185 / 1,186 /
                                       1,185 / 1,186 on clk_tp, 91 on pclk, pass
equivalence, routed tile to RTL        equivalent (scan_en held at 0)
equivalence, routed top to RTL         equivalent, tiles and SRAMs compared at
                                       their pins, clock rule off
power, full load (typical, routed)     252.78 mW cells and clock tree
                                       (SRAMs 109.49 mW apart)
power, 25% occupancy                   93.24 mW, 36.9% of full (limit 45%)
power, idle                            37.63 mW, 14.9% of full (limit 16%)
=====================================  ==========================================

The idle ratio has 1.1 points of margin. Its clock tree part (14.79 mW) is
the largest share, because the link input, read data, L0 and stream
registers run at idle by design. Power was computed at the typical corner in
functional mode only, without glitches, and the SRAM figure rests on the
macro's typical Liberty model, so it is an estimate. Flat timing scales the
nominal extraction by 1.12 and 0.88 for the slow and fast corners, as the
sign-off does; the typical corner was not run.
