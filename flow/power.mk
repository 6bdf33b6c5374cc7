# Power of three workloads, share of gated flops, four-state reset check, and the cases that each must fail

include tools/power.mk

.PHONY: power-estimate power-routed power-routed-propagated power-corners power-breakdown power-methods \
	gate-activity-window negative-gate-activity gating-share xcheck negative-tests negative-power negative-gating negative-xcheck \
	negative-xcheck-netlist

FLOW_CI_TARGETS += power-estimate gate-activity-window gating-share xcheck negative-tests

power_sources = $(filter %_pkg.sv,$(wildcard $(1)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
POWER_RTL := $(foreach folder,rtl/common rtl/tile rtl/top,$(call power_sources,$(folder)))
POWER_BENCH := model/tpg_model_pkg.sv $(call power_sources,tb)

# Inputs by stage: synthesized netlists with wire and clock tree estimates, globally routed netlists with wires
# estimated from the routes, or routed netlists with parasitics
# The typical corner takes the nominal extraction. The slow corner takes it with capacitance times 1.12 and
# the fast corner times 0.88, as the timing views do.
POWER_STAGE ?= synth
POWER_CORNER ?= typ
power_spef_typ =
power_spef_slow = _max
power_spef_fast = _min
ifeq ($(POWER_STAGE),groute)
# Global routes, with wires estimated from them; these stages write one estimate for each of their corners,
# all alike for want of corner-dependent wire values, and the slow corner's is read
POWER_TILE_NETLIST ?= build/tile/6_global_route.v
POWER_TOP_NETLIST ?= build/top/4_groute.v
POWER_SPEF ?= build/top/4_groute_slow.spef \
	$(foreach tile,0 1 2 3,u_tile_$(tile)=build/tile/6_global_route_func_slow.spef)
else ifeq ($(POWER_STAGE),routed)
POWER_TILE_NETLIST ?= build/tile/tpg_tile.v
POWER_TOP_NETLIST ?= build/top/tpg_top.v
POWER_SPEF ?= build/top/tpg_top$(power_spef_$(POWER_CORNER)).spef \
	$(foreach tile,0 1 2 3,u_tile_$(tile)=build/tile/tpg_tile$(power_spef_$(POWER_CORNER)).spef)
else
POWER_TILE_NETLIST ?= build/synth/tpg_tile/tpg_tile.v
POWER_TOP_NETLIST ?= build/synth/tpg_top/tpg_top.v
POWER_SPEF ?=
endif
power_liberty_typ = $(STDCELL_LIB_TYP) $(SRAM_LIB_TYP)
power_liberty_slow = $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)
power_liberty_fast = $(STDCELL_LIB_FAST) $(SRAM_LIB_FAST)
POWER_LIBERTY ?= $(power_liberty_$(POWER_CORNER))
POWER_SDC ?= constraints/tpg_top_drivers.sdc constraints/tpg_top_func.sdc
POWER_TREE_BUFFER ?= sg13g2_buf_8
POWER_TREE_FANOUT ?= 20
POWER_WIRE_PER_SINK_FF ?= 2.1

# Activity: simulated on every net of the gate netlists, or taken from the RTL on registers, clock gates and
# ports and propagated through the logic. The routed estimate simulates unless told otherwise.
POWER_ACTIVITY ?= $(if $(filter routed groute,$(POWER_STAGE)),simulated,propagated)
POWER_LEAST_ANNOTATED = $(if $(filter simulated,$(POWER_ACTIVITY)),0.95,0)
power_method_suffix = $(if $(and $(filter routed groute,$(POWER_STAGE)),$(filter propagated,$(POWER_ACTIVITY))),_propagated)

POWER_DIR := build/power/$(POWER_STAGE)$(power_method_suffix)$(if $(filter-out typ,$(POWER_CORNER)),_$(POWER_CORNER))
ACTIVITY_DIR := build/power/activity
GATE_ACTIVITY_DIR := build/power/gate_$(POWER_STAGE)
POWER_NETLISTS := $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST)
POWER_SPEF_FILES := $(foreach entry,$(POWER_SPEF),$(lastword $(subst =, ,$(entry))))
ifeq ($(POWER_SPEF),)
POWER_REPORT_NETLISTS := $(POWER_DIR)/netlists/tpg_tile.v $(POWER_DIR)/netlists/tpg_top.v
else
POWER_REPORT_NETLISTS := $(POWER_NETLISTS)
endif

.SECONDARY: $(foreach workload,full partial idle,$(ACTIVITY_DIR)/$(workload).vcd $(POWER_DIR)/$(workload).saif \
	$(GATE_ACTIVITY_DIR)/$(workload)_from_start.saif $(GATE_ACTIVITY_DIR)/$(workload)_from_end.saif)

power_test_full = workload
power_test_partial = partial
power_test_idle = idle

# Activity of the register transfer level over a steady window of each testbench run
$(ACTIVITY_DIR)/%.vcd: $(POWER_RTL) $(POWER_BENCH) scripts/power_ratio_window.sv
	mkdir -p $(@D)
	$(call power_sim) $(POWER_RTL) $(POWER_BENCH) scripts/power_ratio_window.sv \
		+test=$(power_test_$*) +period_ns=6.666 +power_vcd=$@ > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	grep -h "^POWER\|^BENCH" $(@D)/$*.log
	grep -q "^BENCH PASS" $(@D)/$*.log || echo "$*: the testbench run did not pass; its activity is used as it stands"

# Gate-level runs of each workload, counting every net from the window's start and from its end
# The window is the one that the RTL run of the same test printed; the gate-level runs must print it again.
power_window = sed -n 's/^FIGURE $(power_test_$(1))_$(2)_ns //p' $(ACTIVITY_DIR)/$(1).log

$(GATE_ACTIVITY_DIR)/%_from_start.saif: $(ACTIVITY_DIR)/%.vcd $(POWER_NETLISTS) $(POWER_BENCH) tools/power.mk
	mkdir -p $(@D)
	time=$$($(call power_window,$*,start)); test -n "$$time" || { echo "FAIL: no window start in $(ACTIVITY_DIR)/$*.log"; exit 1; }; \
	$(call gate_activity_sim,$${time}000,$@) $(POWER_NETLISTS) $(POWER_BENCH) +test=$(power_test_$*) +period_ns=6.666 \
		> $(@:.saif=.log) 2>&1 || { tail -20 $(@:.saif=.log); exit 1; }

$(GATE_ACTIVITY_DIR)/%_from_end.saif: $(ACTIVITY_DIR)/%.vcd $(POWER_NETLISTS) $(POWER_BENCH) tools/power.mk
	mkdir -p $(@D)
	time=$$($(call power_window,$*,end)); test -n "$$time" || { echo "FAIL: no window end in $(ACTIVITY_DIR)/$*.log"; exit 1; }; \
	$(call gate_activity_sim,$${time}000,$@) $(POWER_NETLISTS) $(POWER_BENCH) +test=$(power_test_$*) +period_ns=6.666 \
		> $(@:.saif=.log) 2>&1 || { tail -20 $(@:.saif=.log); exit 1; }

# Activity of every cell pin over the window, from the two gate-level runs
gate_activity = python3 scripts/net_activity.py --window $(power_test_$(1)) --top tpg_top \
	--from-start $(GATE_ACTIVITY_DIR)/$(1)_from_start.saif --log-from-start $(GATE_ACTIVITY_DIR)/$(1)_from_start.log \
	--from-end $(GATE_ACTIVITY_DIR)/$(1)_from_end.saif --log-from-end $(GATE_ACTIVITY_DIR)/$(1)_from_end.log \
	$(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist))

ifeq ($(POWER_ACTIVITY),simulated)
$(POWER_DIR)/%.saif: $(GATE_ACTIVITY_DIR)/%_from_start.saif $(GATE_ACTIVITY_DIR)/%_from_end.saif scripts/net_activity.py
	mkdir -p $(@D)
	$(call gate_activity,$*) --expect $$($(call power_window,$*,start)) $$($(call power_window,$*,end)) \
		-o $@ > $(@:.saif=.annotation) || { cat $(@:.saif=.annotation); rm -f $@; exit 1; }
	grep -h "^window\|^pins with" $(@:.saif=.annotation)
else
# Activity on the netlist's register outputs, clock gates and ports
$(POWER_DIR)/%.saif: $(ACTIVITY_DIR)/%.vcd $(POWER_NETLISTS) scripts/power_ratio.py
	mkdir -p $(@D)
	python3 scripts/power_ratio.py activity --vcd $< --top tpg_top \
		$(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist)) -o $@ | tee $(@:.saif=.annotation)
endif

# The idle window of the synthesized netlists, as CI runs it
gate-activity-window: $(GATE_ACTIVITY_DIR)/idle_from_start.saif $(GATE_ACTIVITY_DIR)/idle_from_end.saif scripts/net_activity.py
	$(call gate_activity,idle) --expect $$($(call power_window,idle,start)) $$($(call power_window,idle,end)) \
		-o $(GATE_ACTIVITY_DIR)/idle.pins.saif > $(GATE_ACTIVITY_DIR)/idle.annotation \
		|| { cat $(GATE_ACTIVITY_DIR)/idle.annotation; exit 1; }
	grep -h "^window\|^pins with" $(GATE_ACTIVITY_DIR)/idle.annotation

# Netlist copies with an estimated clock tree, while no tree is built
$(POWER_DIR)/netlists/tpg_tile.v $(POWER_DIR)/netlists/tpg_top.v &: $(POWER_NETLISTS) scripts/power_ratio.py
	mkdir -p $(@D)
	python3 scripts/power_ratio.py tree --buffer $(POWER_TREE_BUFFER) --fanout $(POWER_TREE_FANOUT) \
		$(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist)) -o $(@D) | tee $(@D)/tree.txt

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.saif $(POWER_REPORT_NETLISTS) $(POWER_SPEF_FILES) $(POWER_SDC) scripts/power_ratio.tcl
	POWER_LIBERTY="$(POWER_LIBERTY)" POWER_NETLISTS="$(POWER_REPORT_NETLISTS)" POWER_SDC="$(POWER_SDC)" \
	POWER_SPEF="$(POWER_SPEF)" POWER_WIRE_PER_SINK_FF=$(POWER_WIRE_PER_SINK_FF) POWER_SAIF=$< POWER_REPORT=$@ \
	POWER_INSTANCES=$(@:.rpt=.cells.tsv) \
		$(PNR) scripts/power_ratio.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); rm -f $@; exit 1; }

power-estimate: $(POWER_DIR)/full.rpt $(POWER_DIR)/partial.rpt $(POWER_DIR)/idle.rpt
	python3 scripts/power_ratio.py check --full $(POWER_DIR)/full.rpt --partial $(POWER_DIR)/partial.rpt \
		--idle $(POWER_DIR)/idle.rpt --least-annotated $(POWER_LEAST_ANNOTATED) > $(POWER_DIR)/ratios.txt \
		|| { cat $(POWER_DIR)/ratios.txt; exit 1; }
	cat $(POWER_DIR)/ratios.txt

# Routed estimate on simulated activity, and on propagated activity beside it
power-routed:
	$(MAKE) power-breakdown power-estimate POWER_STAGE=routed

power-routed-propagated:
	$(MAKE) power-breakdown power-estimate POWER_STAGE=routed POWER_ACTIVITY=propagated

# Slow and fast corners of the routed estimate by both methods; the ratios hold at each
power-corners:
	status=0; \
	for corner in slow fast; do \
		for method in simulated propagated; do \
			$(MAKE) power-estimate POWER_STAGE=routed POWER_CORNER=$$corner POWER_ACTIVITY=$$method || status=1; \
		done; \
	done; \
	exit $$status

# Typical breakdown by both methods side by side
power_label_full = full
power_label_partial = part
power_label_idle = idle

power-methods:
	$(MAKE) $(foreach workload,full partial idle,build/power/routed/$(workload).rpt) POWER_STAGE=routed
	$(MAKE) $(foreach workload,full partial idle,build/power/routed_propagated/$(workload).rpt) POWER_STAGE=routed \
		POWER_ACTIVITY=propagated
	python3 scripts/power_breakdown.py --netlist build/tile/tpg_tile.v --netlist build/top/tpg_top.v \
		$(foreach workload,full partial idle,--power $(power_label_$(workload))=build/power/routed/$(workload).cells.tsv \
			--power $(power_label_$(workload))/prop=build/power/routed_propagated/$(workload).cells.tsv) \
		> build/power/methods.txt || { cat build/power/methods.txt; exit 1; }
	sed -n '/^Power by unit,/,/^total/p' build/power/methods.txt

# Power of each workload by unit and by kind of cell
power-breakdown: $(POWER_DIR)/full.rpt $(POWER_DIR)/partial.rpt $(POWER_DIR)/idle.rpt scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(foreach netlist,$(POWER_REPORT_NETLISTS),--netlist $(netlist)) \
		$(foreach workload,full partial idle,--power $(workload)=$(POWER_DIR)/$(workload).cells.tsv) \
		--no-sink $(POWER_DIR)/no_sink.txt > $(POWER_DIR)/breakdown.txt || { cat $(POWER_DIR)/breakdown.txt; exit 1; }
	sed -n '/^Power by kind/,/^total/p;/^cells whose/p' $(POWER_DIR)/breakdown.txt

# Share of flops behind clock gates, four tiles and the top
gating-share: $(POWER_NETLISTS)
	mkdir -p $(POWER_DIR)
	python3 scripts/gating_share.py --lib $(STDCELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --count tpg_tile=4 \
		$(POWER_NETLISTS) | tee $(POWER_DIR)/gating_share.txt

# Four-state reset check, on the RTL and on the synthesized netlists with the kit's cell models
# The netlist run sees an unknown where gates keep it, which the RTL can resolve to one branch.
XCHECK_NETLISTS := build/synth/tpg_tile/tpg_tile.v build/synth/tpg_top/tpg_top.v

xcheck: $(POWER_RTL) $(XCHECK_NETLISTS) scripts/xcheck.sv
	mkdir -p build/xcheck
	$(XCHECK_SIM) $(POWER_RTL) scripts/xcheck.sv > build/xcheck/rtl.log 2>&1 || { tail -20 build/xcheck/rtl.log; exit 1; }
	test "$$(tail -1 build/xcheck/rtl.log)" = "XCHECK PASS"
	echo "xcheck rtl: $$(tail -1 build/xcheck/rtl.log)"
	$(XCHECK_SIM) $(XCHECK_NETLISTS) scripts/xcheck.sv > build/xcheck/netlist.log 2>&1 || { tail -20 build/xcheck/netlist.log; exit 1; }
	test "$$(tail -1 build/xcheck/netlist.log)" = "XCHECK PASS"
	echo "xcheck synthesized netlists: $$(tail -1 build/xcheck/netlist.log)"

# Cases that each check must fail
negative-tests: negative-power negative-gate-activity negative-gating negative-xcheck negative-xcheck-netlist

negative-power: $(POWER_DIR)/full.rpt $(POWER_DIR)/partial.rpt $(POWER_REPORT_NETLISTS)
	mkdir -p build/power/negative
	$(call power_sim,power_idle_toggling) $(POWER_RTL) $(POWER_BENCH) scripts/power_ratio_window.sv \
		tests/cases/power_idle_toggling.sv +test=idle +period_ns=6.666 +power_vcd=build/power/negative/idle.vcd \
		> build/power/negative/idle.log 2>&1 || true
	python3 scripts/power_ratio.py activity --vcd build/power/negative/idle.vcd --top tpg_top \
		$(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist)) -o build/power/negative/idle.saif
	POWER_LIBERTY="$(POWER_LIBERTY)" POWER_NETLISTS="$(POWER_REPORT_NETLISTS)" POWER_SDC="$(POWER_SDC)" \
	POWER_SPEF="$(POWER_SPEF)" POWER_WIRE_PER_SINK_FF=$(POWER_WIRE_PER_SINK_FF) \
	POWER_SAIF=build/power/negative/idle.saif POWER_REPORT=build/power/negative/idle.rpt \
		$(PNR) scripts/power_ratio.tcl > build/power/negative/idle.power.log 2>&1
	! python3 scripts/power_ratio.py check --full $(POWER_DIR)/full.rpt --partial $(POWER_DIR)/partial.rpt \
		--idle build/power/negative/idle.rpt > build/power/negative/ratios.txt
	grep "^idle.*FAIL" build/power/negative/ratios.txt
	@echo "negative-power: failed as it must"

# The window's activity must fail on a bench run that did not pass, a line it cannot parse, a window that the
# runs do not print, and a share of simulated pins under 95% (the design looked for in the wrong scope)
negative-gate-activity: gate-activity-window
	mkdir -p build/power/negative
	sed '/^BENCH PASS$$/d' $(GATE_ACTIVITY_DIR)/idle_from_end.log > build/power/negative/bench_failed.log
	! $(call gate_activity,idle) --log-from-end build/power/negative/bench_failed.log \
		-o build/power/negative/pins.saif > build/power/negative/bench_failed.txt
	grep -q "^FAIL: .*did not pass" build/power/negative/bench_failed.txt
	sed '0,/(TC /s/(TC /(TQ /' $(GATE_ACTIVITY_DIR)/idle_from_start.saif > build/power/negative/unparsed.saif
	! $(call gate_activity,idle) --from-start build/power/negative/unparsed.saif \
		-o build/power/negative/pins.saif > build/power/negative/unparsed.txt
	grep -q "^FAIL: .*unparsed line" build/power/negative/unparsed.txt
	! $(call gate_activity,idle) --window partial -o build/power/negative/pins.saif > build/power/negative/no_window.txt
	grep -q "^FAIL: .*0 lines 'FIGURE partial_start_ns'" build/power/negative/no_window.txt
	! $(call gate_activity,idle) --scope tpg_tb.dut.u_tile_0 -o build/power/negative/pins.saif > build/power/negative/scope.txt
	grep -q "^pins with simulated activity: .*FAIL" build/power/negative/scope.txt
	@echo "negative-gate-activity: each fault failed as it must"

negative-gating:
	mkdir -p build/power/negative
	! python3 scripts/gating_share.py --lib $(STDCELL_LIB_SLOW) tests/cases/gating_ungated.v > build/power/negative/gating.txt
	grep "gating share: FAIL" build/power/negative/gating.txt
	@echo "negative-gating: failed as it must"

negative-xcheck: $(POWER_RTL) scripts/xcheck.sv tests/cases/xcheck_reset_removed.patch
	rm -rf build/xcheck/reset_removed
	mkdir -p build/xcheck/reset_removed
	cp -r rtl build/xcheck/reset_removed/
	patch -s -p1 -d build/xcheck/reset_removed < tests/cases/xcheck_reset_removed.patch
	! $(XCHECK_SIM) $(subst rtl/,build/xcheck/reset_removed/rtl/,$(POWER_RTL)) scripts/xcheck.sv > build/xcheck/reset_removed.log 2>&1
	grep "^XCHECK FAIL" build/xcheck/reset_removed.log
	@echo "negative-xcheck: failed as it must"

# The netlist run must fail on the top's netlist with the reset pins of both reset synchronizers tied high
negative-xcheck-netlist: $(XCHECK_NETLISTS) scripts/xcheck.sv tests/cases/xcheck_netlist_reset_removed.py
	mkdir -p build/xcheck
	python3 tests/cases/xcheck_netlist_reset_removed.py build/synth/tpg_top/tpg_top.v build/xcheck/top_reset_removed.v
	! $(XCHECK_SIM) build/synth/tpg_tile/tpg_tile.v build/xcheck/top_reset_removed.v scripts/xcheck.sv \
		> build/xcheck/netlist_reset_removed.log 2>&1
	grep "^XCHECK FAIL" build/xcheck/netlist_reset_removed.log
	@echo "negative-xcheck-netlist: failed as it must"
