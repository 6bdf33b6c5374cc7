# Directed hit cases of the tile

.PHONY: tile-hits

FLOW_CI_TARGETS += tile-hits

hits_sources = $(filter %_pkg.sv,$(wildcard $(1)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
HITS_RTL := $(foreach folder,rtl/common rtl/tile,$(call hits_sources,$(folder)))
HITS_BENCH := model/tpg_model_pkg.sv tb/tile/tpg_tile_hits_tb.sv

# The simulator's exit code alone is not trusted, so the last line must be the pass line
tile-hits: $(HITS_RTL) $(HITS_BENCH)
	mkdir -p build/hits
	$(TILE_HITS_SIM) $(HITS_RTL) $(HITS_BENCH) > build/hits/rtl.log 2>&1 || { tail -20 build/hits/rtl.log; exit 1; }
	grep "^case " build/hits/rtl.log
	test "$$(tail -1 build/hits/rtl.log)" = "HITS PASS"
	tail -1 build/hits/rtl.log
