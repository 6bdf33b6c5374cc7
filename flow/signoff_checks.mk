# Flat timing and clock spread across the hierarchy, TopMetal2 spacing, and the cases that each must fail

include tools/flat.mk

.PHONY: flat-timing clock-spread tm2-spacing flat-timing-negative clock-spread-negative tm2-spacing-negative

FLOW_CI_TARGETS += tm2-spacing tm2-spacing-negative
SIGNOFF_CHECKS += flat-timing clock-spread tm2-spacing flat-timing-negative clock-spread-negative tm2-spacing-negative

FLAT_DIR ?= build/flat
FLAT_TILE_DEF ?= build/tile/tpg_tile.def
FLAT_TOP_DEF ?= build/top/tpg_top.def
FLAT_TILE_NETLIST ?= build/tile/tpg_tile.v
FLAT_TOP_NETLIST ?= build/top/tpg_top.v
FLAT_TILE_SPEF ?= build/tile/tpg_tile.spef
FLAT_TOP_SPEF ?= build/top/tpg_top.spef
FLAT_TILES ?= u_tile_0 u_tile_1 u_tile_2 u_tile_3
FLAT_MODES = func shift capture
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(mode)_slow $(mode)_fast)

# Capacitance by corner
# Both levels extract once with the kit's nominal rules. The copies for the slow and fast corners scale
# the capacitance unit by 1.12 and 0.88, as the sign-off does with the same extraction to stand for the
# kit's max and min rule sets.
flat_scale_slow = 1.12
flat_scale_fast = 0.88
flat_liberty_slow = $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)
flat_liberty_fast = $(STDCELL_LIB_FAST) $(SRAM_LIB_FAST)

# Skew bound for register pairs across a tile's edge
# The top's tree is balanced to the tiles' insertion delay, so a top register and a tile register that
# exchange data should lie as close as the registers on one level's port paths. The sign-off's
# clock check allows those the larger of 2% of the period and 0.3 ns from the mean, or 3% and 0.5 ns
# on a level with macros. A pair that crosses into a tile is held to the tile's 0.3 ns.
FLAT_SKEW_BOUND := 0.3

$(FLAT_DIR)/spef/tpg_tile_%.spef: $(FLAT_TILE_SPEF) $(FLAT_TILE_DEF)
	@mkdir -p $(@D)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(flat_scale_$*) PF/' $< > $@
	grep -q "^\*C_UNIT $(flat_scale_$*) PF$$" $@

$(FLAT_DIR)/spef/tpg_top_%.spef: $(FLAT_TOP_SPEF) $(FLAT_TOP_DEF)
	@mkdir -p $(@D)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(flat_scale_$*) PF/' $< > $@
	grep -q "^\*C_UNIT $(flat_scale_$*) PF$$" $@

# Session inputs: $(call flat_env,MODE,CORNER,REPORTS)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_MEMORY=$(SRAM) \
	FLAT_LIBERTY="$(flat_liberty_$(2))" FLAT_NETLISTS="$(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)" \
	FLAT_SPEF=$(FLAT_DIR)/spef/tpg_top_$(2).spef \
	FLAT_BLOCK_SPEFS="$(foreach tile,$(FLAT_TILES),$(tile)=$(FLAT_DIR)/spef/tpg_tile_$(2).spef)" \
	FLAT_SDC="constraints/tpg_top_drivers.sdc constraints/tpg_top_$(1).sdc" \
	FLAT_CLOCK_SPREAD=scripts/clock_spread.tcl FLAT_SKEW_BOUND=$(FLAT_SKEW_BOUND)

# One session a mode and corner, since a second corner loaded beside the first corrupts the views.
# A session that finds negative slack or a wide skew still writes its reports and is judged below.
define flat_session
$(FLAT_DIR)/$(1)_$(2)/session.log: scripts/flat_timing.tcl scripts/clock_spread.tcl $(FLAT_TILE_DEF) $(FLAT_TOP_DEF) \
		$(FLAT_DIR)/spef/tpg_tile_$(2).spef $(FLAT_DIR)/spef/tpg_top_$(2).spef \
		constraints/tpg_top_drivers.sdc constraints/tpg_top_$(1).sdc
	@mkdir -p $$(@D)
	@rm -f $$(@D)/timing.txt $$(@D)/clock_spread.txt
	@echo "flat: $(1) $(2)"
	@$$(call flat_env,$(1),$(2),$$(@D)) $$(FLAT_TIMER) scripts/flat_timing.tcl > $$(@D)/session.tmp 2>&1 || \
	    test -s $$(@D)/clock_spread.txt || { tail -n 20 $$(@D)/session.tmp; exit 1; }
	@mv $$(@D)/session.tmp $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_LOGS = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/session.log)

flat-timing: $(FLAT_LOGS)
	@failed=0; for session in $(FLAT_SESSIONS); do \
	    grep -E "^(flat timing|setup WNS|hold WNS|timing:)" $(FLAT_DIR)/$$session/timing.txt; \
	    grep -q "^timing: PASS" $(FLAT_DIR)/$$session/timing.txt || failed=1; \
	done; exit $$failed

clock-spread: $(FLAT_LOGS)
	@failed=0; for session in $(FLAT_SESSIONS); do \
	    grep "^clock spread" $(FLAT_DIR)/$$session/clock_spread.txt; \
	    grep -q "^clock spread: PASS" $(FLAT_DIR)/$$session/clock_spread.txt || failed=1; \
	done; exit $$failed

# A late clock into one tile must fail both checks, and missing parasitics must stop the session
FLAT_LATE_CASE = tests/cases/flat_late_tile_clock.tcl
FLAT_NEGATIVE = $(FLAT_DIR)/negative

$(FLAT_NEGATIVE)/late_clock/session.log: $(FLAT_LATE_CASE) scripts/flat_timing.tcl scripts/clock_spread.tcl \
		$(FLAT_DIR)/spef/tpg_tile_slow.spef $(FLAT_DIR)/spef/tpg_top_slow.spef
	@mkdir -p $(@D)
	@rm -f $(@D)/timing.txt $(@D)/clock_spread.txt
	@if $(call flat_env,func,slow,$(@D)) FLAT_EXTRA=$(FLAT_LATE_CASE) $(FLAT_TIMER) scripts/flat_timing.tcl \
	    > $(@D)/session.tmp 2>&1; then echo "flat timing passed a tile with a late clock"; exit 1; fi
	@mv $(@D)/session.tmp $@

flat-timing-negative: $(FLAT_NEGATIVE)/late_clock/session.log
	grep "^timing: FAIL" $(FLAT_NEGATIVE)/late_clock/timing.txt
	grep "WNS" $(FLAT_NEGATIVE)/late_clock/timing.txt
	@mkdir -p $(FLAT_NEGATIVE)/missing $(FLAT_NEGATIVE)/one_copy_left_out
	@if $(call flat_env,func,slow,$(FLAT_NEGATIVE)/missing) FLAT_BLOCK_SPEFS="u_tile_0=$(FLAT_NEGATIVE)/missing/none.spef" \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_NEGATIVE)/missing/session.log 2>&1; then \
	    echo "flat timing ran without a tile's parasitics file"; exit 1; fi
	grep "^FLAT TIMING FAIL: missing input" $(FLAT_NEGATIVE)/missing/session.log
	@if $(call flat_env,func,slow,$(FLAT_NEGATIVE)/one_copy_left_out) \
	    FLAT_BLOCK_SPEFS="$(foreach tile,$(filter-out $(lastword $(FLAT_TILES)),$(FLAT_TILES)),$(tile)=$(FLAT_DIR)/spef/tpg_tile_slow.spef)" \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_NEGATIVE)/one_copy_left_out/session.log 2>&1; then \
	    echo "flat timing ran with a tile copy's parasitics left out"; exit 1; fi
	grep "^FLAT TIMING FAIL: missing input" $(FLAT_NEGATIVE)/one_copy_left_out/session.log
	@echo "flat-timing-negative: failed as it must"

clock-spread-negative: $(FLAT_NEGATIVE)/late_clock/session.log
	grep "^clock spread: FAIL" $(FLAT_NEGATIVE)/late_clock/clock_spread.txt
	grep "^largest" $(FLAT_NEGATIVE)/late_clock/clock_spread.txt
	@echo "clock-spread-negative: failed as it must"

# TopMetal2 spacing beside wide lines
# The kit's TM2.bR as the specification states it: a line wider than 5 um that runs beside another
# for more than 50 um keeps 5 um from it.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TM2_RULE = --map $(LAYER_MAP) --layer TopMetal2 --wide 5.0 --space 5.0 --run 50.0
TOP_GDS ?= build/top/tpg_top.gds

tm2-spacing: $(TOP_GDS) scripts/tm2_spacing.py
	@mkdir -p $(FLAT_DIR)/tm2
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_RULE) --report $(FLAT_DIR)/tm2/top.txt $(TOP_GDS)

tm2-spacing-negative: scripts/tm2_spacing.py tests/cases/tm2_wide_pair.py
	@mkdir -p $(FLAT_DIR)/tm2
	$(KLAYOUT_PYTHON) tests/cases/tm2_wide_pair.py $(FLAT_DIR)/tm2/wide_pair.gds
	! $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_RULE) --report $(FLAT_DIR)/tm2/wide_pair.txt $(FLAT_DIR)/tm2/wide_pair.gds
	grep -x "violations (under 5 um beside a wide line for over 50 um): 1" $(FLAT_DIR)/tm2/wide_pair.txt
	@echo "tm2-spacing-negative: failed as it must"
