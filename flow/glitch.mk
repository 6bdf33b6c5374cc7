# Glitch power of one tile's lanes: the flat testbench run with that tile's delays, against zero delay

include tools/glitch.mk

.PHONY: power-glitch power-glitch-fault

SIGNOFF_CHECKS += power-glitch power-glitch-fault

# Routed layouts; GLITCH_LAYOUT=/path/to/build points the runs at another build's tile/ and top/
GLITCH_LAYOUT ?= build
GLITCH_TILE_DB ?= $(GLITCH_LAYOUT)/tile/tpg_tile.odb
GLITCH_TILE_NETLIST ?= $(GLITCH_LAYOUT)/tile/tpg_tile.v
GLITCH_TILE_SDC ?= $(GLITCH_LAYOUT)/tile/tpg_tile_func.sdc
GLITCH_TILE_SPEF ?= $(GLITCH_LAYOUT)/tile/tpg_tile.spef
GLITCH_TOP_NETLIST ?= $(GLITCH_LAYOUT)/top/tpg_top.v
GLITCH_TOP_SPEF ?= $(GLITCH_LAYOUT)/top/tpg_top.spef
GLITCH_INSTANCE ?= u_tile_0
GLITCH_WINDOWS ?= workload idle
GLITCH_DIR ?= build/glitch

glitch_netlists = $(GLITCH_TILE_NETLIST) $(GLITCH_TOP_NETLIST)
glitch_bench := model/tpg_model_pkg.sv $(filter %_pkg.sv,$(wildcard tb/*.sv)) $(filter-out %_pkg.sv,$(wildcard tb/*.sv))
glitch_scope = tpg_tb.dut.$(GLITCH_INSTANCE)
glitch_sdf = $(GLITCH_DIR)/tpg_tile_ideal_clock.sdf

# Testbench run of one test, whose name is also its window's: $(call glitch_sim,OPTIONS,TEST)
glitch_sim = $(GLITCH_SIM) $(1) $(glitch_netlists) $(glitch_bench) +test=$(2) +period_ns=6.666
# Check of a run's log: $(call glitch_check,LOG,WINDOW,EXPECTED_BOUNDS)
glitch_check = python3 scripts/glitch_power.py run --log $(1) --window $(2) --notes '$(GLITCH_SIM_NOTES)' \
	$(if $(3),--expect $(3))
# Every delay of the file applied in a run: $(call glitch_applied,LOG)
glitch_applied = grep -Eq '$(GLITCH_SDF_APPLIED)' $(1) || \
	{ echo "FAIL: $(1): the delays were not all applied"; grep -E '$(GLITCH_SIM_NOTES)' $(1) | cut -c1-300; false; }

glitch_runs = zero_from_start zero_from_end delays_from_start delays_from_end
.SECONDARY: $(foreach window,$(GLITCH_WINDOWS),$(GLITCH_DIR)/$(window)/window.txt \
	$(foreach run,$(glitch_runs) zero delays,$(GLITCH_DIR)/$(window)/$(run).saif))

# Tile delays at the typical corner
$(GLITCH_DIR)/tpg_tile_typ.sdf: scripts/glitch_sdf.tcl $(GLITCH_TILE_DB) $(GLITCH_TILE_SDC) $(GLITCH_TILE_SPEF)
	mkdir -p $(@D)
	GLITCH_LIBERTY="$(STDCELL_LIB_TYP)" GLITCH_DB=$(GLITCH_TILE_DB) GLITCH_SDC="$(GLITCH_TILE_SDC)" \
	GLITCH_SPEF=$(GLITCH_TILE_SPEF) GLITCH_SDF=$@ \
		$(PNR) scripts/glitch_sdf.tcl > $(@D)/sdf.log 2>&1 || { tail -20 $(@D)/sdf.log; rm -f $@; exit 1; }

# The zero-delay top clocks its registers at the clock edge itself, and so launches into the tile at that edge.
# The tile's clock network is kept ideal as well, because with its own insertion delay every input would race
# its capture. Data paths, wires and the clock gates' enables keep their delays.
$(glitch_sdf): $(GLITCH_DIR)/tpg_tile_typ.sdf $(GLITCH_TILE_NETLIST) scripts/glitch_power.py
	python3 scripts/glitch_power.py sdf --sdf $< --netlist $(GLITCH_TILE_NETLIST) --top tpg_tile --clock clk_tp \
		-o $@ > $(@:.sdf=.txt) || { cat $(@:.sdf=.txt); rm -f $@; exit 1; }
	cat $(@:.sdf=.txt)

# Bounds of each window, from a zero-delay run
$(GLITCH_DIR)/%/window.txt: $(glitch_netlists) $(glitch_bench)
	mkdir -p $(@D)
	$(call glitch_sim,$(GLITCH_ZERO_OPTIONS),$*) > $(@D)/window.log 2>&1 || { tail -20 $(@D)/window.log; exit 1; }
	$(call glitch_check,$(@D)/window.log,$*) > $@ || { cat $@; rm -f $@; exit 1; }

# Activity from the window's start or end to the end of the run, zero-delay or with the tile's delays
# $(call glitch_run_rule,KIND,EDGE,OPTIONS,PREREQUISITES)
define glitch_run_rule
$$(GLITCH_DIR)/%/$(1)_from_$(2).saif: $$(GLITCH_DIR)/%/window.txt $(4) $$(glitch_netlists) $$(glitch_bench)
	bounds="$$$$(cat $$<)"; \
	from=$$$$(( $$$$(cut -d' ' -f$(if $(filter start,$(2)),1,2) $$<) * $$(GLITCH_TICKS_PER_NS) )); \
	started=$$$$(date +%s); \
	$$(call glitch_sim,$(3),$$*) $$(call glitch_activity,$$@,$$$$from) > $$(@:.saif=.log) 2>&1 \
		|| { tail -20 $$(@:.saif=.log); rm -f $$@; exit 1; }; \
	echo "$$$$bounds $$$$(( $$$$(date +%s) - started ))" > $$(@:.saif=.run); \
	$$(call glitch_check,$$(@:.saif=.log),$$*,$$$$bounds) > $$(@:.saif=.check) \
		|| { cat $$(@:.saif=.check); rm -f $$@; exit 1; }
	$(if $(filter delays,$(1)),$$(call glitch_applied,$$(@:.saif=.log)) || { rm -f $$@; exit 1; })
endef
$(foreach edge,start end,$(eval $(call glitch_run_rule,zero,$(edge),$$(GLITCH_ZERO_OPTIONS),)))
$(foreach edge,start end,$(eval $(call glitch_run_rule,delays,$(edge),$$(call glitch_delay_options,$$(glitch_scope),$$(glitch_sdf)),$$(glitch_sdf))))

# Activity of every cell pin over the window, the difference of the two runs
define glitch_window_rule
$$(GLITCH_DIR)/%/$(1).saif: $$(GLITCH_DIR)/%/window.txt $$(GLITCH_DIR)/%/$(1)_from_start.saif $$(GLITCH_DIR)/%/$(1)_from_end.saif \
		scripts/net_activity.py
	python3 scripts/net_activity.py --window $$* --expect $$$$(cat $$<) \
		--from-start $$(@D)/$(1)_from_start.saif --log-from-start $$(@D)/$(1)_from_start.log \
		--from-end $$(@D)/$(1)_from_end.saif --log-from-end $$(@D)/$(1)_from_end.log \
		--top tpg_top $$(foreach netlist,$$(glitch_netlists),--netlist $$(netlist)) -o $$@ > $$(@:.saif=.pins.txt) \
		|| { cat $$(@:.saif=.pins.txt); rm -f $$@; exit 1; }
endef
$(foreach kind,zero delays,$(eval $(call glitch_window_rule,$(kind))))

# Power of every cell, the same parasitics for both
glitch_spef = $(GLITCH_TOP_SPEF) $(foreach tile,0 1 2 3,u_tile_$(tile)=$(GLITCH_TILE_SPEF))
$(GLITCH_DIR)/%.cells.tsv: $(GLITCH_DIR)/%.saif $(glitch_netlists) $(GLITCH_TOP_SPEF) $(GLITCH_TILE_SPEF) scripts/power_ratio.tcl
	POWER_LIBERTY="$(STDCELL_LIB_TYP) $(SRAM_LIB_TYP)" POWER_NETLISTS="$(glitch_netlists)" \
	POWER_SDC="constraints/tpg_top_drivers.sdc constraints/tpg_top_func.sdc" POWER_SPEF="$(glitch_spef)" \
	POWER_SAIF=$< POWER_REPORT=$(@:.cells.tsv=.rpt) POWER_INSTANCES=$@ \
		$(PNR) scripts/power_ratio.tcl > $(@:.cells.tsv=.power.log) 2>&1 \
		|| { tail -20 $(@:.cells.tsv=.power.log); rm -f $@; exit 1; }

# Timing checks of the tile in one delayed run of the first window, notifiers at rest
$(GLITCH_DIR)/checks.tsv: $(GLITCH_DIR)/$(firstword $(GLITCH_WINDOWS))/window.txt $(glitch_sdf) $(glitch_netlists) $(glitch_bench)
	$(call glitch_sim,$(call glitch_check_options,$(glitch_scope),$(glitch_sdf),$@.part),$(firstword $(GLITCH_WINDOWS))) \
		> $(GLITCH_DIR)/checks.log 2>&1 || { tail -20 $(GLITCH_DIR)/checks.log; exit 1; }
	$(call glitch_check,$(GLITCH_DIR)/checks.log,$(firstword $(GLITCH_WINDOWS)),$$(cat $<))
	mv $@.part $@

# Report of the lanes' glitch power by window
comma := ,
glitch_window_files = $(foreach kind,zero delays,$(GLITCH_DIR)/$(1)/$(kind).cells.tsv) \
	$(foreach run,$(glitch_runs),$(GLITCH_DIR)/$(1)/$(run).saif)
glitch_window_argument = --window name=$(1),delays_power=$(GLITCH_DIR)/$(1)/delays.cells.tsv,zero_power=$(GLITCH_DIR)/$(1)/zero.cells.tsv$(subst \
	$() ,,$(foreach run,$(glitch_runs),$(comma)$(run)_log=$(GLITCH_DIR)/$(1)/$(run).log$(comma)$(run)_saif=$(GLITCH_DIR)/$(1)/$(run).saif$(comma)$(run)_run=$(GLITCH_DIR)/$(1)/$(run).run))

$(GLITCH_DIR)/glitch_power.txt: $(foreach window,$(GLITCH_WINDOWS),$(call glitch_window_files,$(window))) \
		$(GLITCH_DIR)/checks.tsv scripts/glitch_power.py
	python3 scripts/glitch_power.py report $(foreach netlist,$(glitch_netlists),--netlist $(netlist)) \
		--instance $(GLITCH_INSTANCE) $(foreach window,$(GLITCH_WINDOWS),$(call glitch_window_argument,$(window))) \
		--violations $(GLITCH_DIR)/checks.tsv --notes '$(GLITCH_SIM_NOTES)' -o $@.part > $(@:.txt=.log) || { cat $(@:.txt=.log); exit 1; }
	mv $@.part $@

power-glitch: $(GLITCH_DIR)/glitch_power.txt
	cat $<

# Planted faults, each of which must fail with its own message: a tile netlist with one lane register's input
# tied low, taken through the flow's own window run, and three inputs planted beside the runs of the first window
glitch_fault_dir = $(GLITCH_DIR)/faults
glitch_first_window = $(firstword $(GLITCH_WINDOWS))
glitch_first = $(GLITCH_DIR)/$(glitch_first_window)
glitch_stuck_register = \\g_lane\[0\]\.g_used\.u_lane\.l0_sample\[3\]\$$_DFF_PN0_
# $(call glitch_fault,NAME,COMMAND,EXPECTED_MESSAGE)
define glitch_fault
	! ( $(2) ) > $(glitch_fault_dir)/$(1).txt 2>&1
	grep -q "$(3)" $(glitch_fault_dir)/$(1).txt || { echo "$(1): failed for another reason"; cat $(glitch_fault_dir)/$(1).txt; exit 1; }
	echo "$(1): $$(grep -m1 "$(3)" $(glitch_fault_dir)/$(1).txt)"

endef

power-glitch-fault: $(GLITCH_DIR)/glitch_power.txt
	rm -rf $(glitch_fault_dir)
	mkdir -p $(glitch_fault_dir)
	sed '/$(glitch_stuck_register) /,/;/ s/\.D([^)]*)/.D(1'"'"'b0)/' $(GLITCH_TILE_NETLIST) > $(glitch_fault_dir)/tpg_tile.v
	! cmp -s $(GLITCH_TILE_NETLIST) $(glitch_fault_dir)/tpg_tile.v
	sed '/^FIGURE $(glitch_first_window)_end_ns /d' $(glitch_first)/delays_from_start.log > $(glitch_fault_dir)/missing_window.log
	sed 's/(0 not found,/(1 not found,/' $(glitch_first)/delays_from_start.log > $(glitch_fault_dir)/sdf_unmatched.log
	awk '/ \(TC [0-9]+\)\)$$/ && !done {sub(/ \(TC /, " (TC? "); done = 1} 1' $(glitch_first)/delays_from_start.saif \
		> $(glitch_fault_dir)/unparsed.saif
	$(call glitch_fault,stuck_register,$(MAKE) --no-print-directory $(glitch_fault_dir)/flow/$(glitch_first_window)/window.txt \
		GLITCH_TILE_NETLIST=$(glitch_fault_dir)/tpg_tile.v GLITCH_DIR=$(glitch_fault_dir)/flow,^FAIL: .*did not pass)
	$(call glitch_fault,missing_window,$(call glitch_check,$(glitch_fault_dir)/missing_window.log,$(glitch_first_window)),^FAIL: .*0 lines 'FIGURE)
	$(call glitch_fault,sdf_unmatched,$(call glitch_applied,$(glitch_fault_dir)/sdf_unmatched.log),^FAIL: .*not all applied)
	$(call glitch_fault,unparsed_activity,python3 scripts/net_activity.py --window $(glitch_first_window) \
		--from-start $(glitch_fault_dir)/unparsed.saif --log-from-start $(glitch_first)/delays_from_start.log \
		--from-end $(glitch_first)/delays_from_end.saif --log-from-end $(glitch_first)/delays_from_end.log \
		--top tpg_top $(foreach netlist,$(glitch_netlists),--netlist $(netlist)) -o $(glitch_fault_dir)/unparsed_out.saif,^FAIL: .*unparsed line)
	@echo "power-glitch-fault: every planted fault failed as it must"
