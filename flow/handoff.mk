# Hand-off views of both levels for chip integration

TILE_BUILD ?= build/tile
TOP_BUILD ?= build/top
TOP_TILE_LIB ?= build/tile/tpg_tile_slow.lib
TOP_VIEW_SDC ?= constraints/tpg_top_func.sdc
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

.PHONY: handoff handoff-tile handoff-top top-views

# Parasitics by extraction corner
# The kit's extraction rules are nominal only. As in the sign-off, the maximum and minimum corners are
# that extraction with every capacitance times 1.12 and 0.88, and the resistance as extracted. The
# slow corner is timed with maximum RC, the typical one with nominal and the fast one with minimum.
RC_CORNERS = min nom max
rc_scale_min = 0.88
rc_scale_nom = 1
rc_scale_max = 1.12
rc_of_slow = max
rc_of_typ = nom
rc_of_fast = min

# The final stage writes the nominal extraction beside its DEF.
$(TILE_BUILD)/tpg_tile_%.spef: flow/common/scale_spef.py $(TILE_BUILD)/tpg_tile.def
	python3 flow/common/scale_spef.py --factor $(rc_scale_$*) -o $@ $(TILE_BUILD)/tpg_tile.spef

$(TOP_BUILD)/tpg_top_%.spef: flow/common/scale_spef.py $(TOP_BUILD)/tpg_top.def
	python3 flow/common/scale_spef.py --factor $(rc_scale_$*) -o $@ $(TOP_BUILD)/tpg_top.spef

# Top abstract
$(TOP_BUILD)/tpg_top.lef: flow/top/abstract.tcl flow/top/settings.tcl $(TOP_BUILD)/tpg_top.def
	$(call top_stage,abstract)

# Top timing views, one session a corner, each on the tile's view and the parasitics of the same corner
top-views: $(TOP_BUILD)/tpg_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/tpg_top_$(corner).lib)

$(TOP_BUILD)/tpg_top_%.lib: flow/top/timing_model.tcl flow/top/settings.tcl $(TOP_BUILD)/tpg_top.def $(TOP_VIEW_SDC) \
		$(subst _slow.lib,_%.lib,$(TOP_TILE_LIB)) $(foreach rc,$(RC_CORNERS),$(TOP_BUILD)/tpg_top_$(rc).spef)
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: timing model $*"
	@$(TOP_ENV) TOP_VIEW_SDC="$(TOP_VIEW_SDC)" TOP_VIEW_SPEF=$(TOP_BUILD)/tpg_top_$(rc_of_$*).spef TOP_CORNER=$* \
	    $(PNR) flow/top/timing_model.tcl > $(TOP_BUILD)/logs/timing_model_$*.log 2>&1 || \
	    { tail -n 30 $(TOP_BUILD)/logs/timing_model_$*.log; exit 1; }

# Stand-alone SDC by mode, written by the timer with the port delays counted from a reference register
# in place of the sign-off helper that the constraints call
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(1)_$(rc_of_$(corner)).spef)

$(TILE_BUILD)/tpg_tile_%.sdc: flow/tile/handoff_sdc.tcl flow/common/handoff_sdc.tcl $(TILE_BUILD)/tpg_tile.def \
		constraints/tpg_tile_drivers.sdc constraints/tpg_tile_%.sdc $(foreach rc,$(RC_CORNERS),$(TILE_BUILD)/tpg_tile_$(rc).spef)
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "tile: hand-off SDC $*"
	@$(TILE_ENV) HANDOFF_MODE=$* HANDOFF_SDC_OUT=$@ HANDOFF_MODE_SDC="constraints/tpg_tile_drivers.sdc constraints/tpg_tile_$*.sdc" \
	    HANDOFF_SPEFS="$(call handoff_spefs,$(TILE_BUILD)/tpg_tile)" $(PNR) flow/tile/handoff_sdc.tcl \
	    > $(TILE_BUILD)/logs/handoff_sdc_$*.log 2>&1 || { tail -n 30 $(TILE_BUILD)/logs/handoff_sdc_$*.log; exit 1; }

$(TOP_BUILD)/tpg_top_%.sdc: flow/top/handoff_sdc.tcl flow/common/handoff_sdc.tcl flow/top/settings.tcl $(TOP_BUILD)/tpg_top.def \
		constraints/tpg_top_drivers.sdc constraints/tpg_top_%.sdc $(foreach rc,$(RC_CORNERS),$(TOP_BUILD)/tpg_top_$(rc).spef) \
		$(foreach corner,$(HANDOFF_CORNERS),$(subst _slow.lib,_$(corner).lib,$(TOP_TILE_LIB)))
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: hand-off SDC $*"
	@$(TOP_ENV) HANDOFF_MODE=$* HANDOFF_SDC_OUT=$@ HANDOFF_MODE_SDC="constraints/tpg_top_drivers.sdc constraints/tpg_top_$*.sdc" \
	    HANDOFF_SPEFS="$(call handoff_spefs,$(TOP_BUILD)/tpg_top)" $(PNR) flow/top/handoff_sdc.tcl \
	    > $(TOP_BUILD)/logs/handoff_sdc_$*.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/handoff_sdc_$*.log; exit 1; }

# Collected views, with a checksum list
# The netlist comes out of the final stage together with the DEF.
handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
	$(foreach rc,$(RC_CORNERS),$(1)_$(rc).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

handoff: handoff-tile handoff-top

handoff-tile: $(call handoff_files,$(TILE_BUILD)/tpg_tile)
	rm -rf $(HANDOFF_DIR)/tpg_tile
	mkdir -p $(HANDOFF_DIR)/tpg_tile
	cp $^ $(HANDOFF_DIR)/tpg_tile/
	cd $(HANDOFF_DIR)/tpg_tile && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF_DIR)/tpg_tile

handoff-top: $(call handoff_files,$(TOP_BUILD)/tpg_top)
	rm -rf $(HANDOFF_DIR)/tpg_top
	mkdir -p $(HANDOFF_DIR)/tpg_top
	cp $^ $(HANDOFF_DIR)/tpg_top/
	cd $(HANDOFF_DIR)/tpg_top && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF_DIR)/tpg_top
