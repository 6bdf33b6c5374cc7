# Hand-off views of both levels for chip integration

TILE_BUILD ?= build/tile
TOP_BUILD ?= build/top
TOP_TILE_LIB ?= build/tile/tpg_tile_slow.lib
TOP_VIEW_SDC ?= constraints/tpg_top_func.sdc
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow typ fast

.PHONY: handoff handoff-tile handoff-top top-views

# Top abstract
$(TOP_BUILD)/tpg_top.lef: flow/top/abstract.tcl flow/top/settings.tcl $(TOP_BUILD)/tpg_top.def
	$(call top_stage,abstract)

# Top timing views, one session a corner, each on the tile's view of the same corner
top-views: $(TOP_BUILD)/tpg_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/tpg_top_$(corner).lib)

$(TOP_BUILD)/tpg_top_%.lib: flow/top/timing_model.tcl flow/top/settings.tcl $(TOP_BUILD)/tpg_top.def $(TOP_VIEW_SDC) \
		$(subst _slow.lib,_%.lib,$(TOP_TILE_LIB))
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: timing model $*"
	@$(TOP_ENV) TOP_VIEW_SDC="$(TOP_VIEW_SDC)" TOP_CORNER=$* $(PNR) flow/top/timing_model.tcl > $(TOP_BUILD)/logs/timing_model_$*.log 2>&1 || \
	    { tail -n 30 $(TOP_BUILD)/logs/timing_model_$*.log; exit 1; }

# Collected views
# The netlist and SPEF come out of the final stage together with the DEF.
handoff: handoff-tile handoff-top

handoff-tile: $(TILE_BUILD)/tpg_tile.gds tile-views
	rm -rf $(HANDOFF_DIR)/tpg_tile
	mkdir -p $(HANDOFF_DIR)/tpg_tile
	cp $(TILE_BUILD)/tpg_tile.{gds,lef,v,spef} $(foreach corner,$(HANDOFF_CORNERS),$(TILE_BUILD)/tpg_tile_$(corner).lib) \
		constraints/tpg_tile_{func,shift,drivers}.sdc $(HANDOFF_DIR)/tpg_tile/
	ls -l $(HANDOFF_DIR)/tpg_tile

handoff-top: $(TOP_BUILD)/tpg_top.gds top-views
	rm -rf $(HANDOFF_DIR)/tpg_top
	mkdir -p $(HANDOFF_DIR)/tpg_top
	cp $(TOP_BUILD)/tpg_top.{gds,lef,v,spef} $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/tpg_top_$(corner).lib) \
		constraints/tpg_top_{func,shift,drivers}.sdc $(HANDOFF_DIR)/tpg_top/
	ls -l $(HANDOFF_DIR)/tpg_top
