# Scan shift through every chain and equivalence of the routed netlists with the RTL

include tools/scan.mk
include tools/equiv.mk

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-fault equiv-tile equiv-top

# These run on the final netlists, which the layout stages write beside their DEF.
FLOW_CI_TARGETS += scan-shift scan-shift-fault equiv-tile equiv-top

CHECK_TILE_DEF := build/tile/tpg_tile.def
CHECK_TILE_NETLIST := build/tile/tpg_tile.v
CHECK_TILE_CHAINS := build/tile/reports/scan_chains.txt
CHECK_TOP_DEF := build/top/tpg_top.def
CHECK_TOP_NETLIST := build/top/tpg_top.v
CHECK_TOP_CHAINS := build/top/reports/scan_chains.txt

# Scan shift
SCAN_DIR := build/scan
SCAN_FAULT_CHAIN := 2

# Chain table, simulation and verdict: $(call scan_run,LEVEL,DIR,NETLISTS,TABLE_OPTIONS)
define scan_run
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/scan_shift.py chains --level $(1) --tile-netlist $(CHECK_TILE_NETLIST) \
		--tile-report $(CHECK_TILE_CHAINS) $(4) -o $(2) | tee $(2)/chains.txt
	status=0; \
	$(call scan_sim,$(2),$(1)) $(3) scripts/scan_shift.sv > $(2)/shift.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py check --level $(1) --chains $(2)/scan_chains.svh --log $(2)/shift.log \
		--status $$status | tee $(2)/result.txt
endef

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(CHECK_TILE_DEF) scripts/scan_shift.py scripts/scan_shift.sv
	$(call scan_run,tile,$(SCAN_DIR)/tile,$(CHECK_TILE_NETLIST))

scan-shift-top: $(CHECK_TOP_DEF) $(CHECK_TILE_DEF) scripts/scan_shift.py scripts/scan_shift.sv
	$(call scan_run,top,$(SCAN_DIR)/top,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),\
		--netlist $(CHECK_TOP_NETLIST) --report $(CHECK_TOP_CHAINS))

# The check must fail a tile whose chain is cut, on that chain alone
scan-shift-fault: $(CHECK_TILE_DEF) scripts/scan_shift.py scripts/scan_shift.sv tests/cases/scan_cut_link.py
	rm -rf $(SCAN_DIR)/fault
	mkdir -p $(SCAN_DIR)/fault
	python3 tests/cases/scan_cut_link.py --netlist $(CHECK_TILE_NETLIST) --report $(CHECK_TILE_CHAINS) \
		--chain $(SCAN_FAULT_CHAIN) -o $(SCAN_DIR)/fault/tpg_tile.v
	! $(MAKE) --no-print-directory scan-shift-tile SCAN_DIR=$(SCAN_DIR)/fault CHECK_TILE_NETLIST=$(SCAN_DIR)/fault/tpg_tile.v \
		> $(SCAN_DIR)/fault/make.log 2>&1
	grep -q "^  chain $(SCAN_FAULT_CHAIN): FAIL" $(SCAN_DIR)/fault/tile/result.txt
	test $$(grep -c "FAIL$$" $(SCAN_DIR)/fault/tile/shift.log) -eq 1
	grep "FAIL$$" $(SCAN_DIR)/fault/tile/shift.log
	@echo "scan-shift-fault: the cut chain failed as it must"

# Equivalence of each level's final netlist with its RTL, the top's tiles and SRAMs compared at their pins
EQUIV_DIR := build/equiv

equiv-tile: $(CHECK_TILE_DEF)
	$(call equiv_run,tpg_tile,$(EQUIV_DIR)/tile,$(CHECK_TILE_NETLIST),build/synth/tpg_tile/stages,$(COMMON_RTL) $(TILE_RTL))

equiv-top: $(CHECK_TOP_DEF)
	$(call equiv_run,tpg_top,$(EQUIV_DIR)/top,$(CHECK_TOP_NETLIST),build/synth/tpg_top/stages,\
		$(COMMON_RTL) $(TILE_RTL) $(TOP_RTL))
