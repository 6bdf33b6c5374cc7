# Directed hit cases of the tile, and the lane faults that they must catch

.PHONY: tile-hits tile-hits-faults

FLOW_CI_TARGETS += tile-hits tile-hits-faults

hits_sources = $(filter %_pkg.sv,$(wildcard $(1)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
HITS_RTL := $(foreach folder,rtl/common rtl/tile,$(call hits_sources,$(folder)))
HITS_BENCH := model/tpg_model_pkg.sv tb/tile/tpg_tile_hits_tb.sv
HITS_FAULTS := lane_hit_without_valid lane_gate_without_last_tag lane_first_tag_gated

# The simulator's exit code alone is not trusted, so the last line must be the pass line
tile-hits: $(HITS_RTL) $(HITS_BENCH)
	mkdir -p build/hits
	$(TILE_HITS_SIM) $(HITS_RTL) $(HITS_BENCH) > build/hits/rtl.log 2>&1 || { tail -20 build/hits/rtl.log; exit 1; }
	grep "^case " build/hits/rtl.log
	test "$$(tail -1 build/hits/rtl.log)" = "HITS PASS"
	tail -1 build/hits/rtl.log

# Each fault on its own RTL copy; a compile error or crash has no fail line and so does not count
tile-hits-faults: $(HITS_RTL) $(HITS_BENCH) $(foreach fault,$(HITS_FAULTS),tests/cases/$(fault).patch)
	for fault in $(HITS_FAULTS); do \
		rm -rf build/hits/$$fault; \
		mkdir -p build/hits/$$fault; \
		cp -r rtl build/hits/$$fault/; \
		patch -s -p1 -d build/hits/$$fault < tests/cases/$$fault.patch; \
		if $(TILE_HITS_SIM) $(subst rtl/,build/hits/$$fault/rtl/,$(HITS_RTL)) $(HITS_BENCH) > build/hits/$$fault.log 2>&1; then \
			tail -5 build/hits/$$fault.log; echo "tile-hits-faults: $$fault passed"; exit 1; \
		fi; \
		grep "^HITS FAIL" build/hits/$$fault.log || { tail -20 build/hits/$$fault.log; exit 1; }; \
		echo "tile-hits-faults: $$fault failed as it must"; \
	done
