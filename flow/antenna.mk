# Stricter antenna check of the top's merged GDS
# The kit's antenna deck takes a net with a diode anywhere on it as protected at every metal, so a tile input
# whose diode only a higher metal joins passes. The stricter copy, made at run time, judges every net without
# that protection and counts a diode only once the metal of each step reaches it. The deck takes its paths
# from the GDS folder, so they are given whole. Markers up to a ratio of 220
# against the limit of 200 may stand, except on nets that reach an input port:
# the chip's routing adds metal to those, so they are held to 150, three
# quarters of the limit. The deck runs with its metal limit lowered to 150, so
# that it reports every ratio above that.

TOP_BUILD ?= build/top
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LIMIT ?= 220
ANTENNA_PORT_LIMIT ?= 150
ANTENNA_CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
ANTENNA_LEF = $(ANTENNA_CELL_LEF) $(SRAM_LEF) $(TOP_TILE_LEF)

# A survey (ANTENNA_SURVEY=RATIO) lowers the metal rule's limit to RATIO and lists the markers without a
# verdict, since the deck reports only ratios over its limit and so no worst ratio below it.
ANTENNA_SURVEY ?=
ifeq ($(ANTENNA_SURVEY),)
STRICT_ANTENNA_DIR ?= build/strict_antenna
antenna_survey_edit = -e "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f/ant_b_ratio = $(ANTENNA_PORT_LIMIT).0/"
antenna_deck_edits = 5
antenna_verdict = --limit $(ANTENNA_LIMIT) --port-limit $(ANTENNA_PORT_LIMIT) --lef $(ANTENNA_LEF)
else
STRICT_ANTENNA_DIR ?= build/strict_antenna_$(ANTENNA_SURVEY)
antenna_survey_edit = -e "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f/ant_b_ratio = $(ANTENNA_SURVEY).0/"
antenna_deck_edits = 5
antenna_verdict = --survey
endif

.PHONY: strict-antenna strict-antenna-fault

FLOW_CI_TARGETS += strict-antenna-fault

$(STRICT_ANTENNA_DIR)/strict.drc: $(ANTENNA_DECK_DIR)/antenna.drc flow/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $(antenna_survey_edit) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $(antenna_deck_edits)

strict-antenna: $(STRICT_ANTENNA_DIR)/strict.drc $(TOP_BUILD)/tpg_top.gds $(TOP_BUILD)/tpg_top.def scripts/antenna_markers.py
	rm -f $(STRICT_ANTENNA_DIR)/antenna.lyrdb
	/usr/bin/time -f "strict antenna deck: %e s, %M kB" $(KLAYOUT) -b -r $(STRICT_ANTENNA_DIR)/strict.drc \
		-rd input=$(abspath $(TOP_BUILD)/tpg_top.gds) -rd topcell=tpg_top -rd report=$(abspath $(STRICT_ANTENNA_DIR)/antenna.lyrdb) \
		> $(STRICT_ANTENNA_DIR)/deck.log 2>&1 || { tail -20 $(STRICT_ANTENNA_DIR)/deck.log; exit 1; }
	tail -1 $(STRICT_ANTENNA_DIR)/deck.log
	python3 scripts/antenna_markers.py $(STRICT_ANTENNA_DIR)/antenna.lyrdb --def $(TOP_BUILD)/tpg_top.def \
		$(antenna_verdict) | tee $(STRICT_ANTENNA_DIR)/markers.txt

# The verdict must fail on a report with a marker, and on a marker under the limit at a port net's gate
strict-antenna-fault: scripts/antenna_markers.py tests/cases/antenna_marker.lyrdb tests/cases/antenna_port_marker.lyrdb \
		tests/cases/antenna_port.def
	mkdir -p $(STRICT_ANTENNA_DIR)
	! python3 scripts/antenna_markers.py tests/cases/antenna_marker.lyrdb > $(STRICT_ANTENNA_DIR)/fault.txt
	grep -q "^antenna: FAIL" $(STRICT_ANTENNA_DIR)/fault.txt
	python3 scripts/antenna_markers.py tests/cases/antenna_port_marker.lyrdb --def tests/cases/antenna_port.def \
		--limit $(ANTENNA_LIMIT) > $(STRICT_ANTENNA_DIR)/fault_port_off.txt
	! python3 scripts/antenna_markers.py tests/cases/antenna_port_marker.lyrdb --def tests/cases/antenna_port.def \
		--limit $(ANTENNA_LIMIT) --port-limit $(ANTENNA_PORT_LIMIT) --lef $(ANTENNA_CELL_LEF) > $(STRICT_ANTENNA_DIR)/fault_port.txt
	grep -q "^antenna: FAIL" $(STRICT_ANTENNA_DIR)/fault_port.txt
	@echo "strict-antenna rejected the planted markers"
