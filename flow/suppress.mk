# Directed cases of the top's arrival compare, and the faults that they must catch

.PHONY: suppress suppress-faults

FLOW_CI_TARGETS += suppress suppress-faults

SUPPRESS_DIR := build/suppress
SUPPRESS_BENCH := model/tpg_model_pkg.sv tb/top/tpg_suppress_tb.sv
SUPPRESS_FAULTS := suppress_off suppress_copy_late suppress_depth_off suppress_gate_open window_late_threshold mutant_hit_stuck mutant_second_gate_empty mutant_first_half_held

# The RTL lists are set after this file is read, so they appear in recipes only.
# A failing run exits 1, and the last line decides either way.
suppress:
	mkdir -p $(SUPPRESS_DIR)
	$(SUPPRESS_SIM) $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(SUPPRESS_BENCH) > $(SUPPRESS_DIR)/rtl.log 2>&1 || true
	grep "^case " $(SUPPRESS_DIR)/rtl.log || { tail -20 $(SUPPRESS_DIR)/rtl.log; exit 1; }
	tail -1 $(SUPPRESS_DIR)/rtl.log
	test "$$(tail -1 $(SUPPRESS_DIR)/rtl.log)" = "SUPPRESS PASS"

# Each fault runs on its own RTL copy. It is caught when the run ends with the fail line and a case
# that passes on the RTL fails, so a case that already fails on the RTL catches nothing. A compile
# error or crash has no fail line and does not count.
suppress-faults: $(foreach fault,$(SUPPRESS_FAULTS),tests/cases/$(fault).patch)
	mkdir -p $(SUPPRESS_DIR)
	$(SUPPRESS_SIM) $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(SUPPRESS_BENCH) > $(SUPPRESS_DIR)/rtl.log 2>&1 || true
	grep -qE "^SUPPRESS (PASS|FAIL)$$" <(tail -1 $(SUPPRESS_DIR)/rtl.log) || { tail -20 $(SUPPRESS_DIR)/rtl.log; exit 1; }
	passing=$$(sed -n 's/^case \(.*\): pass$$/\1/p' $(SUPPRESS_DIR)/rtl.log); \
	missed=0; \
	for fault in $(SUPPRESS_FAULTS); do \
		log=$(SUPPRESS_DIR)/$$fault.log; \
		rm -rf $(SUPPRESS_DIR)/$$fault; \
		mkdir -p $(SUPPRESS_DIR)/$$fault; \
		cp -r rtl $(SUPPRESS_DIR)/$$fault/; \
		patch -s -p1 -d $(SUPPRESS_DIR)/$$fault < tests/cases/$$fault.patch; \
		$(SUPPRESS_SIM) $(subst rtl/,$(SUPPRESS_DIR)/$$fault/rtl/,$(COMMON_RTL) $(TILE_RTL) $(TOP_RTL)) \
			$(SUPPRESS_BENCH) > $$log 2>&1 || true; \
		if [ "$$(tail -1 $$log)" != "SUPPRESS FAIL" ]; then \
			tail -5 $$log; echo "suppress-faults: $$fault not caught, the run did not end with SUPPRESS FAIL"; \
			missed=1; continue; \
		fi; \
		catching=""; \
		for name in $$(sed -n 's/^case \([^:]*\): FAIL.*/\1/p' $$log); do \
			if grep -qx "$$name" <<< "$$passing"; then catching="$$catching $$name"; fi; \
		done; \
		if [ -z "$$catching" ]; then \
			echo "suppress-faults: $$fault not caught, only cases that fail on the RTL failed"; \
			missed=1; \
		else \
			echo "suppress-faults: $$fault caught by$$catching"; \
		fi; \
	done; \
	exit $$missed
