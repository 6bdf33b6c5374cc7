# Spare cell check on both levels' final layouts, and its planted faults on the tile

TILE_BUILD ?= build/tile
TOP_BUILD ?= build/top
SPARE_TILE_DEF ?= $(TILE_BUILD)/tpg_tile.def
SPARE_TILE_REPORTS ?= $(TILE_BUILD)/reports
SPARE_TOP_DEF ?= $(TOP_BUILD)/tpg_top.def
SPARE_TOP_REPORTS ?= $(TOP_BUILD)/reports
SPARE_LOGS ?= build/spares
SPARE_FAULTS := spare_deleted spare_resized spare_untied

CHECK_SPARES = $(OPENROAD) -exit -no_init flow/check_spares.tcl
SPARE_TILE_ENV = CHECK_LEVEL=tile CHECK_DEF=$(SPARE_TILE_DEF) SPARE_REPORT=$(SPARE_TILE_REPORTS)/spares_inserted.txt \
	SPARE_CHAINS=$(SPARE_TILE_REPORTS)/scan_chains.txt
SPARE_TOP_ENV = CHECK_LEVEL=top CHECK_DEF=$(SPARE_TOP_DEF) SPARE_REPORT=$(SPARE_TOP_REPORTS)/spares_inserted.txt \
	SPARE_CHAINS=$(SPARE_TOP_REPORTS)/scan_chains.txt $(TOP_ENV)

.PHONY: spare-check spare-check-faults

SIGNOFF_CHECKS += spare-check
FLOW_CI_TARGETS += spare-check-faults

# Both levels run, and the target fails if either did
spare-check: $(SPARE_TILE_DEF) $(SPARE_TOP_DEF)
	@mkdir -p $(SPARE_LOGS)
	@status=0; \
	$(SPARE_TILE_ENV) $(CHECK_SPARES) > $(SPARE_LOGS)/tile.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|check_spares)" $(SPARE_LOGS)/tile.log || tail -n 5 $(SPARE_LOGS)/tile.log; \
	$(SPARE_TOP_ENV) $(CHECK_SPARES) > $(SPARE_LOGS)/top.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|check_spares)" $(SPARE_LOGS)/top.log || tail -n 5 $(SPARE_LOGS)/top.log; \
	exit $$status

# Each planted fault in a run of its own, which must fail and name the fault and the spare it was planted on
spare-check-faults: $(SPARE_TILE_DEF)
	@mkdir -p $(SPARE_LOGS)
	@for fault in $(SPARE_FAULTS); do \
	    log=$(SPARE_LOGS)/$$fault.log; \
	    if $(SPARE_TILE_ENV) CHECK_EDITS=tests/cases/$$fault.tcl $(CHECK_SPARES) > $$log 2>&1; then \
	        echo "spare-check passed the tile with the planted fault $$fault"; exit 1; fi; \
	    item=$$(sed -n 's/^# expect: //p' tests/cases/$$fault.tcl); \
	    victim=$$(sed -n "s|^PLANTED $$item ||p" $$log); \
	    if [ -z "$$victim" ] || ! grep -qF "FAIL $$item: $$victim " $$log; then \
	        echo "spare-check missed the planted fault $$fault ($$item $$victim)"; exit 1; fi; \
	    echo "spare-check rejected $$fault: $$(grep -m1 -F "FAIL $$item: $$victim " $$log)"; \
	done
