# Tile layout stages, run from the project root. PNR, OPENROAD and KLAYOUT come
# from the tool make include.

TILE_BUILD ?= build/tile
TILE_NETLIST ?= build/synth/tpg_tile/tpg_tile.v
TILE_SDC ?= constraints/tpg_tile_drivers.sdc constraints/tpg_tile_func.sdc
TILE_SHIFT_SDC ?= constraints/tpg_tile_drivers.sdc constraints/tpg_tile_shift.sdc
TILE_VIEW_SDC ?= constraints/tpg_tile_func.sdc
FLOW_HOME ?= /opt/orfs/flow

TILE_ENV = TILE_NETLIST=$(TILE_NETLIST) TILE_SDC="$(TILE_SDC)" TILE_SHIFT_SDC="$(TILE_SHIFT_SDC)" TILE_BUILD=$(TILE_BUILD) FLOW_HOME=$(FLOW_HOME)
TILE_SETTINGS = flow/tile/settings.tcl

# Runs one stage script and keeps its log; on failure the end of the log is shown
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "tile: $(1)"
	@$(TILE_ENV) $(PNR) flow/tile/$(1).tcl > $(TILE_BUILD)/logs/$(1).log 2>&1 || \
	    { tail -n 30 $(TILE_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: tile-floorplan tile-place tile-cts tile-groute tile-route tile-fill tile-final tile-views tile-image

FLOW_CI_TARGETS += tile-final

tile-floorplan: $(TILE_BUILD)/2_power_grid.odb
tile-place: $(TILE_BUILD)/4_place.def
tile-cts: $(TILE_BUILD)/5_clock_tree.odb
tile-groute: $(TILE_BUILD)/6_global_route.odb
tile-route: $(TILE_BUILD)/7_route.odb
tile-fill: $(TILE_BUILD)/tpg_tile.def
tile-final: $(TILE_BUILD)/tpg_tile.gds tile-views

$(TILE_BUILD)/1_floorplan.odb: flow/tile/floorplan.tcl flow/common/scan_swap.tcl flow/common/cut_resistance.tcl $(TILE_SETTINGS) $(TILE_NETLIST) $(TILE_SDC)
	$(call tile_stage,floorplan)

$(TILE_BUILD)/2_power_grid.odb: flow/tile/power_grid.tcl $(TILE_BUILD)/1_floorplan.odb
	$(call tile_stage,power_grid)

$(TILE_BUILD)/3_global_place.odb: flow/tile/global_place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl $(TILE_BUILD)/2_power_grid.odb
	$(call tile_stage,global_place)

$(TILE_BUILD)/4_place.def: flow/tile/place.tcl $(TILE_BUILD)/3_global_place.odb
	$(call tile_stage,place)

$(TILE_BUILD)/5_clock_tree.odb: flow/tile/clock_tree.tcl flow/tile/scenes.tcl $(TILE_SHIFT_SDC) $(TILE_BUILD)/4_place.def
	$(call tile_stage,clock_tree)

$(TILE_BUILD)/6_global_route.odb: flow/tile/global_route.tcl $(TILE_BUILD)/5_clock_tree.odb
	$(call tile_stage,global_route)

$(TILE_BUILD)/7_route.odb: flow/tile/route.tcl $(TILE_BUILD)/6_global_route.odb
	$(call tile_stage,route)

# Final database and netlist before fill, and the timing on extracted wires
# One round of slew, setup and hold repair on the extracted wires
$(TILE_BUILD)/7_eco.odb: flow/tile/eco.tcl flow/common/eco_nets.tcl flow/common/scale_spef.py $(TILE_BUILD)/7_route.odb
	$(call tile_stage,eco)

$(TILE_BUILD)/8_final.def: flow/tile/final.tcl $(TILE_BUILD)/7_eco.odb
	$(call tile_stage,final)

# GDS with the kit's cell layouts, before and after fill
TILE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
define tile_stream
	@echo "tile: gds $(notdir $(2))"
	@$(KLAYOUT) -zz -rd design=tpg_tile -rd def_file=$(1) \
	    -rd lefs="$(TILE_KIT)/lef/sg13g2_tech.lef $(TILE_KIT)/lef/sg13g2_stdcell.lef" \
	    -rd cells=$(TILE_KIT)/gds/sg13g2_stdcell.gds -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    -rd out=$(2) -r flow/common/stream_gds.py > $(TILE_BUILD)/logs/gds_$(notdir $(2)).log 2>&1 || \
	    { tail -n 30 $(TILE_BUILD)/logs/gds_$(notdir $(2)).log; exit 1; }
endef

$(TILE_BUILD)/8_final.gds: flow/common/stream_gds.py $(TILE_BUILD)/8_final.def
	$(call tile_stream,$(TILE_BUILD)/8_final.def,$@)

# Metal fill, computed on the GDS and placed in the database (METAL_FILL=0 leaves it out)
$(TILE_BUILD)/fill.txt: flow/common/fill.py flow/tile/fill.json $(TILE_BUILD)/8_final.gds
	$(call fill_boxes,tpg_tile,$(TILE_BUILD)/8_final.gds,flow/tile/fill.json,$@,$(TILE_BUILD)/logs/fill_boxes.log)

$(TILE_BUILD)/tpg_tile.def: flow/tile/fill.tcl flow/common/insert_fill.tcl $(TILE_BUILD)/fill.txt $(TILE_BUILD)/8_final.def
	$(call tile_stage,fill)

$(TILE_BUILD)/tpg_tile.gds: flow/common/stream_gds.py $(TILE_BUILD)/tpg_tile.def
	$(call tile_stream,$(TILE_BUILD)/tpg_tile.def,$@)

# Views for the top, from the routed tile
$(TILE_BUILD)/tpg_tile.lef: flow/tile/abstract.tcl $(TILE_BUILD)/tpg_tile.def $(TILE_BUILD)/fill.txt
	$(call tile_stage,abstract)

# Timing views, one session a corner, each on its corner's parasitics (copies made in handoff.mk)
tile-views: $(TILE_BUILD)/tpg_tile.lef $(foreach corner,slow typ fast,$(TILE_BUILD)/tpg_tile_$(corner).lib)

$(TILE_BUILD)/tpg_tile_%.lib: flow/tile/timing_model.tcl $(TILE_BUILD)/tpg_tile.def $(TILE_VIEW_SDC) \
		$(TILE_BUILD)/tpg_tile_min.spef $(TILE_BUILD)/tpg_tile_nom.spef $(TILE_BUILD)/tpg_tile_max.spef
	@echo "tile: timing model $*"
	@$(TILE_ENV) TILE_VIEW_SDC="$(TILE_VIEW_SDC)" TILE_VIEW_SPEF=$(TILE_BUILD)/tpg_tile_$(rc_of_$*).spef TILE_CORNER=$* \
	    $(PNR) flow/tile/timing_model.tcl > $(TILE_BUILD)/logs/timing_model_$*.log 2>&1 || \
	    { tail -n 30 $(TILE_BUILD)/logs/timing_model_$*.log; exit 1; }

# Picture of the routed tile, drawn by OpenROAD since the layout tool draws none
tile-image: $(TILE_BUILD)/tpg_tile.def
	mkdir -p runs
	TILE_BUILD=$(TILE_BUILD) TILE_IMAGE_DEF=tpg_tile.def TILE_IMAGE=runs/tile_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/tile/image.tcl > $(TILE_BUILD)/logs/image.log 2>&1
