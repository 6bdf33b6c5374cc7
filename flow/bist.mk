# Directed memory test cases with SRAM faults, and the planted RTL faults that they must catch

.PHONY: bist bist-faults

FLOW_CI_TARGETS += bist bist-faults

BIST_DIR := build/bist
BIST_BENCH := tb/top/tpg_sram_fault_model.sv tb/top/tpg_bist_tb.sv
BIST_FAULTS := bist_compare_pass bist_checker_never bist_address_bit_stuck bist_flag_not_sticky bist_flag_wrong_sram \
	bist_select_functional bist_record_not_frozen bist_scan_enables_open bist_mutant_record_bit bist_start_lost_at_end \
	bist_refused_reset

# The RTL lists are set after this file is read, so they appear in recipes only.
# A failing run exits 1, and the last line decides either way.
bist:
	mkdir -p $(BIST_DIR)
	$(BIST_SIM) $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(BIST_BENCH) > $(BIST_DIR)/rtl.log 2>&1 || true
	grep "^case " $(BIST_DIR)/rtl.log || { tail -20 $(BIST_DIR)/rtl.log; exit 1; }
	tail -1 $(BIST_DIR)/rtl.log
	test "$$(tail -1 $(BIST_DIR)/rtl.log)" = "BIST PASS"

# Each fault runs on its own RTL copy. It is caught when the run ends with the fail line and a case
# that passes on the RTL fails, so a case that already fails on the RTL catches nothing. A patch that
# does not apply, a compile error or a crash has no fail line and counts as a miss.
bist-faults: $(foreach fault,$(BIST_FAULTS),tests/cases/$(fault).patch)
	mkdir -p $(BIST_DIR)
	$(BIST_SIM) $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(BIST_BENCH) > $(BIST_DIR)/rtl.log 2>&1 || true
	grep -qE "^BIST (PASS|FAIL)$$" <(tail -1 $(BIST_DIR)/rtl.log) || { tail -20 $(BIST_DIR)/rtl.log; exit 1; }
	passing=$$(sed -n 's/^case \(.*\): pass$$/\1/p' $(BIST_DIR)/rtl.log); \
	missed=0; \
	for fault in $(BIST_FAULTS); do \
		log=$(BIST_DIR)/$$fault.log; \
		rm -rf $(BIST_DIR)/$$fault; \
		mkdir -p $(BIST_DIR)/$$fault; \
		cp -r rtl $(BIST_DIR)/$$fault/; \
		if ! patch -s -p1 -F0 -d $(BIST_DIR)/$$fault < tests/cases/$$fault.patch; then \
			echo "bist-faults: $$fault not caught, the patch does not apply"; \
			missed=1; continue; \
		fi; \
		$(BIST_SIM) $(subst rtl/,$(BIST_DIR)/$$fault/rtl/,$(COMMON_RTL) $(TILE_RTL) $(TOP_RTL)) \
			$(BIST_BENCH) > $$log 2>&1 || true; \
		if [ "$$(tail -1 $$log)" != "BIST FAIL" ]; then \
			tail -5 $$log; echo "bist-faults: $$fault not caught, the run did not end with BIST FAIL"; \
			missed=1; continue; \
		fi; \
		catching=""; \
		for name in $$(sed -n 's/^case \([^:]*\): FAIL.*/\1/p' $$log); do \
			if grep -qx "$$name" <<< "$$passing"; then catching="$$catching $$name"; fi; \
		done; \
		if [ -z "$$catching" ]; then \
			echo "bist-faults: $$fault not caught, only cases that fail on the RTL failed"; \
			missed=1; \
		else \
			echo "bist-faults: $$fault caught by$$catching"; \
		fi; \
	done; \
	exit $$missed
