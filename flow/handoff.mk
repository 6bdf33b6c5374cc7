# Hand-off views of both levels for chip integration

TILE_BUILD ?= build/tile
TOP_BUILD ?= build/top
TOP_TILE_LIB ?= build/tile/tpg_tile_slow.lib
TOP_VIEW_SDC ?= constraints/tpg_top_func.sdc
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow typ fast
# The tile has no scan_mode input, so its functional mode stands for its capture too.
HANDOFF_MODES_tpg_tile = func shift
HANDOFF_MODES_tpg_top = func shift capture

.PHONY: handoff handoff-tile handoff-top top-views handoff-check handoff-check-faults

SIGNOFF_CHECKS += handoff-check handoff-check-faults

# Parasitics by extraction corner
# The kit's pattern rules, which the flow and the sign-off extract with, are nominal only. As in the
# sign-off, the maximum and minimum corners are that extraction with every capacitance times 1.12 and
# 0.88, and the resistance as extracted. The slow corner is timed with maximum RC, the typical one with
# nominal and the fast one with minimum.
RC_CORNERS = min nom max
rc_scale_min = 0.88
rc_scale_nom = 1
rc_scale_max = 1.12
rc_of_slow = max
rc_of_typ = nom
rc_of_fast = min

# The final stage writes the netlist and the nominal extraction beside its DEF.
$(TILE_BUILD)/tpg_tile.v $(TILE_BUILD)/tpg_tile.spef: $(TILE_BUILD)/tpg_tile.def ;
$(TOP_BUILD)/tpg_top.v $(TOP_BUILD)/tpg_top.spef: $(TOP_BUILD)/tpg_top.def ;

$(TILE_BUILD)/tpg_tile_%.spef: $(TILE_BUILD)/tpg_tile.spef flow/common/scale_spef.py
	python3 flow/common/scale_spef.py --factor $(rc_scale_$*) -o $@ $<

$(TOP_BUILD)/tpg_top_%.spef: $(TOP_BUILD)/tpg_top.spef flow/common/scale_spef.py
	python3 flow/common/scale_spef.py --factor $(rc_scale_$*) -o $@ $<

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

# Scan chains of each level, from its final DEF and stitch listing, every link checked in the DEF
scan_describe = python3 scripts/scan_shift.py describe $(foreach lef,$(STDCELL_LEF) $(SRAM_LEF),--lef $(lef)) \
	--tile-def $(1) --tile-report $(TILE_BUILD)/reports/scan_chains.txt

$(TILE_BUILD)/tpg_tile_scan_chains.txt: scripts/scan_shift.py $(TILE_BUILD)/tpg_tile.def
	$(call scan_describe,$(TILE_BUILD)/tpg_tile.def) --level tile -o $@

$(TOP_BUILD)/tpg_top_scan_chains.txt: scripts/scan_shift.py $(TOP_BUILD)/tpg_top.def $(TILE_BUILD)/tpg_tile.def \
		$(TILE_BUILD)/tpg_tile.lef
	$(call scan_describe,$(TILE_BUILD)/tpg_tile.def) --level top --def $(TOP_BUILD)/tpg_top.def \
		--report $(TOP_BUILD)/reports/scan_chains.txt --tile-lef $(TILE_BUILD)/tpg_tile.lef -o $@

# Spare cells of each level, from its final database, written by the spare check
$(TILE_BUILD)/tpg_tile_spares.txt: flow/check_spares.tcl $(TILE_BUILD)/tpg_tile.def
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_BUILD)/tpg_tile.def SPARE_REPORT=$(TILE_BUILD)/reports/spares_inserted.txt \
	    SPARE_CHAINS=$(TILE_BUILD)/reports/scan_chains.txt SPARE_LIST=$@ $(OPENROAD) -exit -no_init flow/check_spares.tcl \
	    > $(TILE_BUILD)/logs/spares_list.log 2>&1 || { tail -n 5 $(TILE_BUILD)/logs/spares_list.log; rm -f $@; exit 1; }

$(TOP_BUILD)/tpg_top_spares.txt: flow/check_spares.tcl $(TOP_BUILD)/tpg_top.def
	CHECK_LEVEL=top CHECK_DEF=$(TOP_BUILD)/tpg_top.def SPARE_REPORT=$(TOP_BUILD)/reports/spares_inserted.txt \
	    SPARE_CHAINS=$(TOP_BUILD)/reports/scan_chains.txt SPARE_LIST=$@ $(TOP_ENV) $(OPENROAD) -exit -no_init \
	    flow/check_spares.tcl > $(TOP_BUILD)/logs/spares_list.log 2>&1 || { tail -n 5 $(TOP_BUILD)/logs/spares_list.log; rm -f $@; exit 1; }

# Collected views, with a checksum list
handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
	$(foreach rc,$(RC_CORNERS),$(1)_$(rc).spef) $(foreach mode,$(HANDOFF_MODES_$(notdir $(1))),$(1)_$(mode).sdc) \
	$(1)_scan_chains.txt $(1)_spares.txt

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

# Read-back of the collected views
# Each level is loaded from its netlist, the LEF and Liberty of what it instantiates, one mode's SDC and
# one corner's parasitics, and timed at the slow, the typical and the fast corner. A session fails on a missing file,
# an instance without LEF or Liberty, a line that is not SDC or names nothing, a loaded net without
# parasitics, or negative slack.
HANDOFF_CHECK_DIR := build/handoff_check
HANDOFF_CHECK_CORNERS = slow typ fast
HANDOFF_LEVELS = tpg_tile tpg_top

check_lef_tpg_tile = $(TECH_LEF) $(STDCELL_LEF)
check_lef_tpg_top = $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(HANDOFF_DIR)/tpg_tile/tpg_tile.lef
check_liberty_tpg_tile_slow = $(STDCELL_LIB_SLOW)
check_liberty_tpg_tile_fast = $(STDCELL_LIB_FAST)
check_liberty_tpg_tile_typ = $(STDCELL_LIB_TYP)
check_liberty_tpg_top_slow = $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(HANDOFF_DIR)/tpg_tile/tpg_tile_slow.lib
check_liberty_tpg_top_fast = $(STDCELL_LIB_FAST) $(SRAM_LIB_FAST) $(HANDOFF_DIR)/tpg_tile/tpg_tile_fast.lib
check_liberty_tpg_top_typ = $(STDCELL_LIB_TYP) $(SRAM_LIB_TYP) $(HANDOFF_DIR)/tpg_tile/tpg_tile_typ.lib

# Session inputs: $(call handoff_check_env,LEVEL,MODE,CORNER,REPORTS)
handoff_check_env = HANDOFF_DESIGN=$(1) HANDOFF_LEF="$(check_lef_$(1))" HANDOFF_LIBERTY="$(check_liberty_$(1)_$(3))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(rc_of_$(3)).spef \
	HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc HANDOFF_REPORTS=$(4)

# A session that fails still writes its verdict and is judged below.
define handoff_check_session
$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)/session.log: flow/handoff_check.tcl handoff
	@mkdir -p $$(@D)
	@rm -f $$(@D)/check.txt
	@echo "handoff check: $(1) $(2) $(3)"
	@$$(call handoff_check_env,$(1),$(2),$(3),$$(@D)) $$(PNR) flow/handoff_check.tcl > $$(@D)/session.tmp 2>&1 || \
	    grep -q "^handoff check: FAIL" $$(@D)/check.txt || { tail -n 20 $$(@D)/session.tmp; exit 1; }
	@mv $$(@D)/session.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	$(eval $(call handoff_check_session,$(level),$(mode),$(corner))))))

HANDOFF_CHECK_LOGS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),\
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/$(level)_$(mode)_$(corner)/session.log)))

# Every collected file present and unchanged since collection
HANDOFF_EXPECTED = $(foreach level,$(HANDOFF_LEVELS),\
	$(addprefix $(HANDOFF_DIR)/$(level)/,$(notdir $(call handoff_files,$(level)))))

handoff-check: $(HANDOFF_CHECK_LOGS)
	@failed=0; for file in $(HANDOFF_EXPECTED); do \
	    test -s $$file || { echo "FAIL missing file: $$file"; failed=1; }; \
	done; \
	for level in $(HANDOFF_LEVELS); do \
	    (cd $(HANDOFF_DIR)/$$level && sha256sum --check --quiet SHA256SUMS) || failed=1; \
	done; \
	for log in $^; do \
	    report=$$(dirname $$log)/check.txt; \
	    echo "$$(basename $$(dirname $$log)): $$(grep -E '^(setup|hold) WNS' $$report | tr '\n' ' ')$$(tail -n 1 $$report)"; \
	    grep "^FAIL" $$report || true; \
	    grep -q "^handoff check: PASS" $$report || failed=1; \
	done; exit $$failed

# The check must reject each planted fault, on the top in functional mode at the slow corner, and name it
HANDOFF_FAULTS = $(HANDOFF_CHECK_DIR)/faults
handoff_no_sram_liberty = $(STDCELL_LIB_SLOW) $(HANDOFF_DIR)/tpg_tile/tpg_tile_slow.lib

# Faulty copy of one input: $(call handoff_fault,NAME,ENV OVERRIDES,EXPECTED REPORT LINE)
define handoff_fault
	@mkdir -p $(HANDOFF_FAULTS)/$(1)
	@if $(call handoff_check_env,tpg_top,func,slow,$(HANDOFF_FAULTS)/$(1)) $(2) $(PNR) flow/handoff_check.tcl \
	    > $(HANDOFF_FAULTS)/$(1)/session.log 2>&1; then echo "handoff check passed the fault $(1)"; exit 1; fi
	@grep -q "^handoff check: FAIL" $(HANDOFF_FAULTS)/$(1)/check.txt
	@grep -E "$(3)" $(HANDOFF_FAULTS)/$(1)/check.txt || { echo "handoff check missed the fault $(1)"; exit 1; }
endef

handoff-check-faults: flow/handoff_check.tcl tests/cases/handoff_unknown_cell.py tests/cases/handoff_net_removed.py \
		tests/cases/handoff_short_period.py handoff
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/unknown_cell $(HANDOFF_FAULTS)/net_removed $(HANDOFF_FAULTS)/short_period
	python3 tests/cases/handoff_unknown_cell.py --netlist $(HANDOFF_DIR)/tpg_top/tpg_top.v -o $(HANDOFF_FAULTS)/unknown_cell/tpg_top.v
	python3 tests/cases/handoff_net_removed.py --spef $(HANDOFF_DIR)/tpg_top/tpg_top_max.spef -o $(HANDOFF_FAULTS)/net_removed/tpg_top_max.spef
	python3 tests/cases/handoff_short_period.py --sdc $(HANDOFF_DIR)/tpg_top/tpg_top_func.sdc -o $(HANDOFF_FAULTS)/short_period/tpg_top_func.sdc
	$(call handoff_fault,missing_file,HANDOFF_SPEF=$(HANDOFF_FAULTS)/missing_file/tpg_top_max.spef,^FAIL missing file: .*tpg_top_max.spef)
	$(call handoff_fault,unknown_cell,HANDOFF_NETLIST=$(HANDOFF_FAULTS)/unknown_cell/tpg_top.v,^FAIL unresolved:)
	$(call handoff_fault,no_sram_liberty,HANDOFF_LIBERTY="$(handoff_no_sram_liberty)",^FAIL unresolved: 12 instances without a Liberty)
	$(call handoff_fault,net_removed,HANDOFF_SPEF=$(HANDOFF_FAULTS)/net_removed/tpg_top_max.spef,^FAIL unannotated: 1 loaded net without)
	$(call handoff_fault,helper_sdc,HANDOFF_SDC=constraints/tpg_top_func.sdc,^FAIL not SDC: .*at_mean_arrival)
	$(call handoff_fault,tile_sdc,HANDOFF_SDC=$(HANDOFF_DIR)/tpg_tile/tpg_tile_func.sdc,^FAIL unmatched:)
	$(call handoff_fault,short_period,HANDOFF_SDC=$(HANDOFF_FAULTS)/short_period/tpg_top_func.sdc,^FAIL setup slack)
	@echo "handoff-check-faults: every planted fault failed the check"

# The chain description must refuse a tile whose chain is cut, and name the chain
.PHONY: scan-chains-fault
FLOW_CI_TARGETS += scan-chains-fault
SCAN_CHAINS_FAULT = $(HANDOFF_CHECK_DIR)/scan_chains_fault

scan-chains-fault: scripts/scan_shift.py tests/cases/scan_cut_link.py $(TILE_BUILD)/tpg_tile.def
	rm -rf $(SCAN_CHAINS_FAULT)
	mkdir -p $(SCAN_CHAINS_FAULT)
	python3 tests/cases/scan_cut_link.py --def $(TILE_BUILD)/tpg_tile.def --report $(TILE_BUILD)/reports/scan_chains.txt \
		--chain $(SCAN_FAULT_CHAIN) -o $(SCAN_CHAINS_FAULT)/tpg_tile.def
	! $(call scan_describe,$(SCAN_CHAINS_FAULT)/tpg_tile.def) --level tile -o $(SCAN_CHAINS_FAULT)/tpg_tile_scan_chains.txt \
		> $(SCAN_CHAINS_FAULT)/describe.txt
	grep "chain $(SCAN_FAULT_CHAIN) flop .*SCD is driven by nothing" $(SCAN_CHAINS_FAULT)/describe.txt
	test ! -e $(SCAN_CHAINS_FAULT)/tpg_tile_scan_chains.txt
	@echo "scan-chains-fault: the cut chain failed as it must"

# Antenna figures of each pin in both LEF views, with what the chip's routing may add
.PHONY: handoff-antenna handoff-antenna-fault
SIGNOFF_CHECKS += handoff-antenna
FLOW_CI_TARGETS += handoff-antenna-fault
HANDOFF_UNREAD = apb_penable 'apb_pprot*'

handoff-antenna: handoff scripts/lef_antenna.py
	python3 scripts/lef_antenna.py $(HANDOFF_DIR)/tpg_tile/tpg_tile.lef | tee $(HANDOFF_DIR)/tpg_tile/antenna.txt
	python3 scripts/lef_antenna.py $(HANDOFF_DIR)/tpg_top/tpg_top.lef --unread $(HANDOFF_UNREAD) \
		| tee $(HANDOFF_DIR)/tpg_top/antenna.txt

# The check must fail on a pin without its figures
handoff-antenna-fault: scripts/lef_antenna.py tests/cases/lef_pin_without_antenna.lef
	mkdir -p $(HANDOFF_CHECK_DIR)
	! python3 scripts/lef_antenna.py tests/cases/lef_pin_without_antenna.lef > $(HANDOFF_CHECK_DIR)/antenna_fault.txt
	grep -q "^lef antenna: FAIL, 1 signal pins" $(HANDOFF_CHECK_DIR)/antenna_fault.txt
	@echo "handoff-antenna rejected the pin without antenna figures"
