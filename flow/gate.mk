# Layout gate, run at the end of each level's final stage

.PHONY: layout-gate-fault

# The top's final stage holds its gate, so CI takes the top that far
FLOW_CI_TARGETS += $(TOP_BUILD)/tpg_top.def layout-gate-fault

GATE_FAULT_BUILD ?= build/gate_fault
# Set here too, since this file is read before the tile's
TILE_BUILD ?= build/tile

# The gate must reject a copy of the final tile with one net's wire destroyed
layout-gate-fault: $(TILE_BUILD)/tpg_tile.def flow/common/layout_gate.tcl
	@rm -rf $(GATE_FAULT_BUILD)
	@mkdir -p $(GATE_FAULT_BUILD)/reports
	@cp $(TILE_BUILD)/tpg_tile.odb $(TILE_BUILD)/tpg_tile.spef $(GATE_FAULT_BUILD)/
	@printf '%s\n' \
	    'source flow/tile/settings.tcl' \
	    'foreach corner $$repair(corners) { read_liberty $$liberty($$corner) }' \
	    'read_db $$build/$$design.odb' \
	    'set ::clock_tree_built 1' \
	    'source flow/tile/scenes.tcl' \
	    'read_spef $$build/$$design.spef' \
	    'foreach net [[ord::get_db_block] getNets] {' \
	    '    if {[$$net getSigType] eq "SIGNAL" && [$$net getITermCount] > 1 && [$$net getWire] ne "NULL"} break' \
	    '}' \
	    'odb::dbWire_destroy [$$net getWire]' \
	    'puts "Planted fault: net [$$net getName] unrouted"' \
	    'source flow/common/layout_gate.tcl' > $(GATE_FAULT_BUILD)/plant_fault.tcl
	@if $(TILE_ENV) TILE_BUILD=$(GATE_FAULT_BUILD) $(PNR) $(GATE_FAULT_BUILD)/plant_fault.tcl \
	    > $(GATE_FAULT_BUILD)/gate.log 2>&1; then \
	    echo "layout gate passed a tile with a planted fault"; exit 1; fi
	@net=$$(sed -n 's/^Planted fault: net \(.*\) unrouted$$/\1/p' $(GATE_FAULT_BUILD)/gate.log); \
	grep -F "Layout gate FAIL: net $$net is not routed" $(GATE_FAULT_BUILD)/gate.log || \
	    { tail -n 20 $(GATE_FAULT_BUILD)/gate.log; echo "layout gate missed the planted fault"; exit 1; }
	@echo "layout gate rejected the planted fault"
