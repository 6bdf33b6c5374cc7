# The top testbench's write window against a design that applies a lowered threshold too long

.PHONY: window-fault

FLOW_CI_TARGETS += window-fault

WINDOW_FAULT := window_late_threshold
# The fault shows only where a sample of the written channel has a code between the old and the new threshold
# in the frames just past the window; test=lanes does that at these seeds (2 of seeds 1 to 49)
WINDOW_FAULT_SEEDS := 31 33

window_fault_sources = $(subst rtl/,build/window_fault/rtl/,$(COMMON_RTL) $(TILE_RTL) $(TOP_RTL))

# A run that ends without a fail line (a compile error or a crash) does not count
window-fault: $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(BENCH_FILES) tests/cases/$(WINDOW_FAULT).patch
	rm -rf build/window_fault
	mkdir -p build/window_fault
	cp -r rtl build/window_fault/
	patch -s -p1 -d build/window_fault < tests/cases/$(WINDOW_FAULT).patch
	for seed in $(WINDOW_FAULT_SEEDS); do \
		log=build/window_fault/lanes_$$seed.log; \
		$(SIM) --top tpg_tb --threads $(THREADS) $(SIM_OPTIONS) $(window_fault_sources) $(BENCH_FILES) \
			+test=lanes +seed=$$seed +period_ns=6.666 > $$log 2>&1 || true; \
		test "$$(tail -1 $$log)" = "BENCH FAIL" || { tail -5 $$log; echo "window-fault: seed $$seed passed"; exit 1; }; \
		grep -m1 "^ERROR.*tower" $$log || { tail -20 $$log; exit 1; }; \
		echo "window-fault: seed $$seed failed as it must"; \
	done
