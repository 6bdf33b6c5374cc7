SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk
-include $(filter-out flow/checks.mk,$(wildcard flow/*.mk)) flow/checks.mk

# Sources, packages first in each folder
sources = $(filter %_pkg.sv,$(wildcard $(1)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
COMMON_RTL := $(call sources,rtl/common)
TILE_RTL := $(call sources,rtl/tile)
TOP_RTL := $(call sources,rtl/top)
BENCH_FILES := model/tpg_model_pkg.sv $(call sources,tb)

TILE_SYNTH_SDC := constraints/tpg_tile_drivers.sdc constraints/tpg_tile_func.sdc
TOP_SYNTH_SDC := constraints/tpg_top_drivers.sdc constraints/tpg_top_func.sdc

SYNTH_DIR := build/synth
TILE_NETLIST := $(SYNTH_DIR)/tpg_tile/tpg_tile.v
TOP_NETLIST := $(SYNTH_DIR)/tpg_top/tpg_top.v

.PHONY: all ci synth synth-tile synth-top cells bench check check-tile check-top early early-tile early-top signoff

all: synth cells

# Continuous integration; the layout makefiles add their stages to FLOW_CI_TARGETS
FLOW_CI_TARGETS ?=

ci: check synth cells $(FLOW_CI_TARGETS) early

# Synthesis
synth: synth-tile synth-top

synth-tile: $(TILE_NETLIST)

synth-top: $(TOP_NETLIST)

$(TILE_NETLIST): $(COMMON_RTL) $(TILE_RTL) $(TILE_SYNTH_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) tpg_tile $(@D) $(TILE_SYNTH_SDC) -- $(COMMON_RTL) $(TILE_RTL) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -h "FLOW-040" $(@D).log

$(TOP_NETLIST): $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(TOP_SYNTH_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) tpg_top $(@D) $(TOP_SYNTH_SDC) -- $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -h "FLOW-040" $(@D).log

# Cell report, the whole block counting four tiles
cells: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/cell_report.py --lib $(STDCELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --count tpg_tile=4 \
		$(TILE_NETLIST) $(TOP_NETLIST) | tee $(SYNTH_DIR)/cells.txt

# Testbench, every run that design.json lists
# A failing run still exits 0, so the last line of its log decides, and the other runs go ahead.
bench:
	mkdir -p build/bench
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
	failed=0; \
	while read -r plusargs; do \
		log=build/bench/$${plusargs//[^a-z0-9=]/_}.log; \
		echo "bench $$plusargs"; \
		$(SIM) --top tpg_tb --threads $(THREADS) $(SIM_OPTIONS) $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(BENCH_FILES) \
			$$plusargs +period_ns=6.666 > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		if [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then grep -E "^(ERROR|FIGURE)" $$log | head -20; failed=1; fi; \
		tail -1 $$log; \
	done; \
	exit $$failed; }

# Sign-off of the sources: lock, design and bench at both levels
check: check-tile check-top

check-tile:
	signoff run signoff/tpg_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/tpg_tile.check -j $(THREADS)

check-top:
	signoff run signoff/tpg_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/tpg_top.check -j $(THREADS)

# Constraints against the placed design, or the netlist while no layout exists
TILE_PLACED_DEF ?= build/tile/4_place.def
TOP_PLACED_DEF ?= build/top/2_place.def

early: early-tile early-top

early-tile: $(TILE_NETLIST)
	input=$$(ls $(TILE_PLACED_DEF) 2>/dev/null || echo $(TILE_NETLIST)); \
	signoff run signoff/tpg_tile.toml --early $$input --out build/signoff/tpg_tile.early -j $(THREADS)

early-top: $(TOP_PLACED_DEF)
	signoff run signoff/tpg_top.toml --early $(TOP_PLACED_DEF) --out build/signoff/tpg_top.early -j $(THREADS)

# Full sign-off, tile first since the top reads its views
# The own checks cover the targets that the sign-off command does not measure
# Every check runs, and the target fails at the end if any of them failed
SIGNOFF_CHECKS += check-floorplan scan-shift xcheck gating-share power-routed power-routed-propagated power-corners \
	power-methods

signoff: synth tile-final top-final
	signoff run signoff/tpg_tile.toml --out build/signoff/tpg_tile -j $(THREADS)
	signoff run signoff/tpg_top.toml --out build/signoff/tpg_top -j $(THREADS)
	$(MAKE) -k $(SIGNOFF_CHECKS)
