# Top layout stages, run from the project root. PNR and OPENROAD come from the
# tool make include.

TOP_BUILD ?= build/top
TOP_NETLIST ?= build/synth/tpg_top/tpg_top.v
TOP_SDC ?= constraints/tpg_top_drivers.sdc constraints/tpg_top_func.sdc
TOP_TILE_LEF ?= build/tile/tpg_tile.lef
TOP_TILE_LIB ?= build/tile/tpg_tile_slow.lib
TOP_TILE_VIEWS ?= $(TOP_TILE_LIB) build/tile/tpg_tile_fast.lib
TOP_TILE_GDS ?= build/tile/tpg_tile.gds
TOP_PLACED_DEF ?= $(TOP_BUILD)/2_place.def
TILE_PLACED_DEF ?= build/tile/4_place.def

TOP_ENV = TOP_NETLIST=$(TOP_NETLIST) TOP_SDC="$(TOP_SDC)" TOP_BUILD=$(TOP_BUILD) \
	TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB)
TOP_SCRIPTS = flow/top/settings.tcl flow/top/read_design.tcl flow/top/strip_followers.tcl flow/top/repeaters.tcl flow/common/cut_resistance.tcl

# Runs one stage script and keeps its log; on failure the end of the log is shown
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: $(1)"
	@$(TOP_ENV) $(PNR) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
	    { tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: top-floorplan top-place top-cts top-groute top-route top-final top-image top-routed-image \
	check-floorplan check-floorplan-faults

FLOW_CI_TARGETS += top-route check-floorplan check-floorplan-faults

top-floorplan: $(TOP_BUILD)/1_floorplan.def
top-place: $(TOP_BUILD)/2_place.def
top-cts: $(TOP_BUILD)/3_clock_tree.odb
top-groute: $(TOP_BUILD)/4_groute.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/tpg_top.gds

$(TOP_BUILD)/1_floorplan.def: $(TOP_SCRIPTS) flow/top/floorplan.tcl flow/top/macros.tcl flow/top/link_strip.tcl \
		flow/top/test_controller.tcl flow/top/blockages.tcl \
		flow/top/pins.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
	$(call top_stage,floorplan)

$(TOP_BUILD)/2_place.def: $(TOP_SCRIPTS) flow/top/place.tcl flow/top/reset_nets.tcl flow/top/read_registers.tcl \
		flow/top/sram_enables.tcl flow/common/spares.tcl flow/top/scan_stitch.tcl \
		flow/top/port_loads.tcl $(TOP_BUILD)/1_floorplan.def
	$(call top_stage,place)

$(TOP_BUILD)/3_1_clock_tree.odb: $(TOP_SCRIPTS) flow/top/clock_tree.tcl flow/top/sram_clocks.tcl flow/top/reset_nets.tcl flow/top/hold_margins.tcl \
		flow/top/port_loads.tcl $(TOP_TILE_VIEWS) \
		$(TOP_BUILD)/2_place.def
	$(call top_stage,clock_tree)

$(TOP_BUILD)/3_clock_tree.odb: $(TOP_SCRIPTS) flow/top/shift_hold.tcl flow/top/hold_margins.tcl flow/top/port_loads.tcl \
		constraints/tpg_top_shift.sdc $(TOP_BUILD)/3_1_clock_tree.odb
	$(call top_stage,shift_hold)

$(TOP_BUILD)/4_groute.odb: $(TOP_SCRIPTS) flow/top/groute.tcl flow/top/reset_nets.tcl flow/top/hold_margins.tcl flow/top/port_loads.tcl \
		$(TOP_BUILD)/3_clock_tree.odb
	$(call top_stage,groute)

$(TOP_BUILD)/5_route.odb: $(TOP_SCRIPTS) flow/top/route.tcl $(TOP_BUILD)/4_groute.odb
	$(call top_stage,route)

# Tiles' clock pins, then one round of slew, setup and hold repair on the extracted wires
$(TOP_BUILD)/5_eco.odb: $(TOP_SCRIPTS) flow/top/eco.tcl flow/top/hold_margins.tcl flow/top/tile_clocks.tcl flow/top/port_loads.tcl \
		flow/common/eco_nets.tcl flow/common/scale_spef.py $(TOP_TILE_VIEWS) $(TOP_BUILD)/5_route.odb
	$(call top_stage,eco)

# Final database and netlist before fill, and the timing on extracted wires
$(TOP_BUILD)/6_final.def: $(TOP_SCRIPTS) flow/top/final.tcl $(TOP_BUILD)/5_eco.odb
	$(call top_stage,final)

# GDS with the kit's cells, the SRAMs and the tile merged in, before and after fill
TOP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
define top_merge
	@echo "top: gds $(notdir $(2))"
	@$(KLAYOUT) -zz -rd design=tpg_top -rd def_file=$(1) \
	    -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(TOP_TILE_LEF)" \
	    -rd cells="$(TOP_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd block=$(TOP_TILE_GDS) \
	    -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd out=$(2) -r flow/top/merge_gds.py \
	    > $(TOP_BUILD)/logs/gds_$(notdir $(2)).log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/gds_$(notdir $(2)).log; exit 1; }
endef

$(TOP_BUILD)/6_final.gds: flow/top/merge_gds.py $(TOP_BUILD)/6_final.def $(TOP_TILE_GDS)
	$(call top_merge,$(TOP_BUILD)/6_final.def,$@)

# Metal fill, computed on the merged GDS and placed in the database (METAL_FILL=0 leaves it out)
$(TOP_BUILD)/fill.txt: flow/common/fill.py flow/top/fill.json $(TOP_BUILD)/6_final.gds
	$(call fill_boxes,tpg_top,$(TOP_BUILD)/6_final.gds,flow/top/fill.json,$@,$(TOP_BUILD)/logs/fill_boxes.log)

$(TOP_BUILD)/tpg_top.def: $(TOP_SCRIPTS) flow/top/fill.tcl flow/common/insert_fill.tcl flow/common/scale_spef.py \
		$(TOP_BUILD)/fill.txt $(TOP_BUILD)/6_final.def
	$(call top_stage,fill)

$(TOP_BUILD)/tpg_top.gds: flow/top/merge_gds.py $(TOP_BUILD)/tpg_top.def $(TOP_TILE_GDS)
	$(call top_merge,$(TOP_BUILD)/tpg_top.def,$@)

# Pictures of the placed and the routed top, drawn by OpenROAD since the layout tool draws none
top-image: $(TOP_BUILD)/2_place.def
	mkdir -p runs
	$(TOP_ENV) TOP_PICTURE=runs/top_placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/top/picture.tcl \
		> $(TOP_BUILD)/logs/picture.log 2>&1

top-routed-image: $(TOP_BUILD)/tpg_top.def
	mkdir -p runs
	$(TOP_ENV) TOP_PICTURE=runs/top_routed.png TOP_PICTURE_DEF=$(TOP_BUILD)/tpg_top.def QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1

# Floorplan and scan targets on both placed levels
CHECK_FLOORPLAN = $(OPENROAD) -exit -no_init flow/check_floorplan.tcl
# Registers that the sign-off's configuration names as qualified crossings, whose loads are no synchronizers
CHECK_QUALIFIED := $(shell python3 -c 'import tomllib; print(" ".join(name for entry in tomllib.load(open("signoff/tpg_top.common.toml", "rb")).get("crossing", []) if entry.get("scheme") == "qualified" for name in entry["from"]))')

check-floorplan: $(TOP_PLACED_DEF) $(TILE_PLACED_DEF)
	@mkdir -p $(TOP_BUILD)/logs
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_PLACED_DEF) $(TOP_ENV) $(CHECK_FLOORPLAN) 2>&1 | tee $(TOP_BUILD)/logs/check_floorplan_tile.log
	test -n "$(CHECK_QUALIFIED)"
	CHECK_LEVEL=top CHECK_DEF=$(TOP_PLACED_DEF) CHECK_QUALIFIED="$(CHECK_QUALIFIED)" $(TOP_ENV) $(CHECK_FLOORPLAN) 2>&1 \
		| tee $(TOP_BUILD)/logs/check_floorplan_top.log

# The check must reject a top with known faults, and name each of them
check-floorplan-faults: $(TOP_PLACED_DEF)
	@mkdir -p $(TOP_BUILD)/logs
	@if CHECK_LEVEL=top CHECK_DEF=$(TOP_PLACED_DEF) CHECK_EDITS=tests/cases/top_floorplan_faults.tcl \
		CHECK_QUALIFIED="$(CHECK_QUALIFIED)" $(TOP_ENV) \
		$(CHECK_FLOORPLAN) > $(TOP_BUILD)/logs/check_floorplan_faults.log 2>&1; then \
	    echo "check-floorplan passed a top with planted faults"; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' tests/cases/top_floorplan_faults.tcl); do \
	    grep -q "FAIL $$fault" $(TOP_BUILD)/logs/check_floorplan_faults.log || \
	        { echo "check-floorplan missed the planted fault $$fault"; exit 1; }; \
	done
	@echo "check-floorplan rejected every planted fault"
