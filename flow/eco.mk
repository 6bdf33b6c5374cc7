# Metal-only ECO stage at each level, and the trial at each level (make eco-trial)
# A trial is recorded, not released, so it stays out of CI and out of make signoff.

ECO_DIR ?= build/eco
ECO_THREADS ?= 4
ECO_RELEASE_DIGESTS ?= eco/release.sha256
ECO_TILE ?= $(ECO_DIR)/tile_trial
ECO_TOP ?= $(ECO_DIR)/top_trial
ECO_TILE_TOP ?= $(ECO_DIR)/tile_trial_top
ECO_TILE_PATCH ?= eco/tile_trial.eco
ECO_TOP_PATCH ?= eco/top_trial.eco
ECO_TILE_START ?= build/tile
ECO_TOP_START ?= build/top
ECO_DEF = python3 flow/eco/def_eco.py

ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
eco_lefs_tile = $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
eco_lefs_top = $(ECO_PLATFORM_LEF)/sg13g2_tech.lef $(ECO_PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)
eco_layers_tile = Metal2 Metal4
eco_layers_top = Metal2 Metal5
eco_fill_tile = flow/tile/fill.json
eco_fill_top = flow/top/fill.json

.PHONY: eco-trial eco-trial-tile eco-trial-top eco-trial-checks eco-start-fault eco-compare-fault eco-digests

FLOW_CI_TARGETS += eco-start-fault eco-compare-fault

# Start check, patch, scratch route, splice, fill, compare and finish of one level:
# $(call eco_stage,LEVEL,FOLDER,PATCH,START_FOLDER,TILE_LEF,TILE_LIB)
define eco_stage
$(2)/start.ok: $(ECO_RELEASE_DIGESTS) $(4)/tpg_$(1).def $(4)/tpg_$(1).gds
	@mkdir -p $(2)/logs $(2)/reports
	grep -E " $(4)/tpg_$(1)\.(def|gds)$$$$" $(ECO_RELEASE_DIGESTS) > $(2)/start.sha256
	test $$$$(wc -l < $(2)/start.sha256) -eq 2
	sha256sum -c $(2)/start.sha256 > $$@ || { rm -f $$@; echo "eco: $(4) is not the released layout"; exit 1; }

$(2)/patched.def: flow/eco/patch.tcl $(3) $(2)/start.ok
	@echo "eco $(1): patch $(3)"
	@ECO_BUILD=$(2) ECO_LEFS="$(eco_lefs_$(1)) $(5)" ECO_START_DEF=$(4)/tpg_$(1).def ECO_PATCH=$(3) \
	    $(PNR) flow/eco/patch.tcl > $(2)/logs/patch.log 2>&1 || { tail -n 20 $(2)/logs/patch.log; exit 1; }

$(2)/scratch.def: flow/eco/def_eco.py $(2)/patched.def
	$(ECO_DEF) scratch $(2)/patched.def $(2)/patch_nets.txt $$@ --lef $(firstword $(eco_lefs_$(1))) > $(2)/logs/scratch.log

$(2)/routed.def: flow/eco/route.tcl $(2)/scratch.def
	@echo "eco $(1): route the patch nets"
	@ECO_BUILD=$(2) ECO_LEFS="$(eco_lefs_$(1)) $(5)" ECO_LAYERS="$(eco_layers_$(1))" ECO_THREADS=$(ECO_THREADS) \
	    $(PNR) flow/eco/route.tcl > $(2)/logs/route.log 2>&1 || { tail -n 20 $(2)/logs/route.log; exit 1; }

$(2)/tpg_$(1).def: flow/eco/def_eco.py $(2)/routed.def $(eco_fill_$(1))
	$(ECO_DEF) splice $(2)/patched.def $(2)/routed.def $(2)/patch_nets.txt $(2)/spliced.def
	$(ECO_DEF) fill $(2)/spliced.def $(2)/patch_nets.txt $$@ --lef $(firstword $(eco_lefs_$(1))) \
	    --settings $(eco_fill_$(1)) --removed $(2)/removed_fill.txt | tee $(2)/logs/fill.log

$(2)/compare.log: flow/eco/def_eco.py $(2)/tpg_$(1).def
	$(ECO_DEF) compare $(4)/tpg_$(1).def $(2)/tpg_$(1).def $(2)/patch_nets.txt --removed-fill $(2)/removed_fill.txt \
	    > $(2)/compare.tmp || { cat $(2)/compare.tmp; exit 1; }
	mv $(2)/compare.tmp $$@
	cat $$@

$(2)/tpg_$(1).odb: flow/eco/finish.tcl $(2)/compare.log
	@echo "eco $(1): timing and antennas"
	@$$(TILE_ENV) ECO_LEVEL=$(1) ECO_BUILD=$(2) TOP_TILE_LEF=$(5) TOP_TILE_LIB=$(6) \
	    $(PNR) flow/eco/finish.tcl > $(2)/logs/finish.log 2>&1 || { tail -n 20 $(2)/logs/finish.log; exit 1; }
	grep -E "^(worst slack|tns|Patch net ratio)" $(2)/logs/finish.log
endef

$(eval $(call eco_stage,tile,$(ECO_TILE),$(ECO_TILE_PATCH),$(ECO_TILE_START),,))
$(eval $(call eco_stage,top,$(ECO_TOP),$(ECO_TOP_PATCH),$(ECO_TOP_START),$(ECO_TILE_START)/tpg_tile.lef,$(ECO_TILE_START)/tpg_tile_slow.lib))

# Tile trial: GDS, abstract and timing views in its own folder
$(ECO_TILE)/tpg_tile.gds: flow/common/stream_gds.py $(ECO_TILE)/tpg_tile.odb
	$(KLAYOUT) -zz -rd design=tpg_tile -rd def_file=$(ECO_TILE)/tpg_tile.def -rd lefs="$(eco_lefs_tile)" \
	    -rd cells=$(ECO_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    -rd out=$@ -r flow/common/stream_gds.py > $(ECO_TILE)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_TILE)/logs/gds.log; exit 1; }

$(ECO_TILE)/fill.txt: $(ECO_TILE)/tpg_tile.odb $(ECO_TILE_START)/fill.txt
	grep -v -x -F -f $(ECO_TILE)/removed_fill.txt $(ECO_TILE_START)/fill.txt > $@ || test ! -s $(ECO_TILE)/removed_fill.txt
	test $$(( $$(wc -l < $(ECO_TILE_START)/fill.txt) - $$(wc -l < $@) )) -eq $$(grep -c . $(ECO_TILE)/removed_fill.txt)

$(ECO_TILE)/8_final.odb: flow/eco/unfilled.tcl $(ECO_TILE)/tpg_tile.odb
	ECO_BUILD=$(ECO_TILE) $(PNR) flow/eco/unfilled.tcl > $(ECO_TILE)/logs/unfilled.log 2>&1

ECO_TILE_VIEWS = $(ECO_TILE)/tpg_tile.lef $(foreach corner,slow typ fast,$(ECO_TILE)/tpg_tile_$(corner).lib)
ECO_TILE_KEEP = -o $(ECO_TILE)/tpg_tile.def -o $(ECO_TILE)/8_final.odb -o $(ECO_TILE)/fill.txt -o $(ECO_TILE)/tpg_tile.odb

$(ECO_TILE)/views.ok: $(ECO_TILE)/tpg_tile.gds $(ECO_TILE)/fill.txt $(ECO_TILE)/8_final.odb
	$(MAKE) --no-print-directory TILE_BUILD=$(ECO_TILE) $(ECO_TILE_KEEP) $(ECO_TILE_VIEWS)
	python3 scripts/lef_same.py $(ECO_TILE_START)/tpg_tile.lef $(ECO_TILE)/tpg_tile.lef
	touch $@

eco-trial-tile: $(ECO_TILE)/views.ok

# Tile trial at the top: the released top with the patched tile's views, and its GDS merged again
$(ECO_TILE_TOP)/tpg_top.def: flow/eco/relink.tcl $(ECO_TOP_START)/tpg_top.def $(ECO_TILE)/views.ok
	@mkdir -p $(@D)/logs $(@D)/reports
	ECO_BUILD=$(@D) ECO_LEFS="$(eco_lefs_top) $(ECO_TILE)/tpg_tile.lef" ECO_START_DEF=$(ECO_TOP_START)/tpg_top.def \
	    $(PNR) flow/eco/relink.tcl > $(@D)/logs/relink.log 2>&1 || { tail -n 20 $(@D)/logs/relink.log; exit 1; }
	: > $(@D)/patch_nets.txt

$(ECO_TILE_TOP)/tpg_top.odb: flow/eco/finish.tcl $(ECO_TILE_TOP)/tpg_top.def
	@echo "eco top with the patched tile: timing"
	@ECO_LEVEL=top ECO_BUILD=$(ECO_TILE_TOP) TOP_TILE_LEF=$(ECO_TILE)/tpg_tile.lef TOP_TILE_LIB=$(ECO_TILE)/tpg_tile_slow.lib \
	    $(PNR) flow/eco/finish.tcl > $(ECO_TILE_TOP)/logs/finish.log 2>&1 || { tail -n 20 $(ECO_TILE_TOP)/logs/finish.log; exit 1; }
	grep -E "^(worst slack|tns)" $(ECO_TILE_TOP)/logs/finish.log

# $(call eco_merge,FOLDER,TILE_FOLDER)
define eco_merge
$(1)/tpg_top.gds: flow/top/merge_gds.py $(1)/tpg_top.odb $(2)/tpg_tile.gds
	$(KLAYOUT) -zz -rd design=tpg_top -rd def_file=$(1)/tpg_top.def \
	    -rd lefs="$(eco_lefs_top) $(2)/tpg_tile.lef" -rd cells="$(ECO_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS)" \
	    -rd block=$(2)/tpg_tile.gds -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd out=$$@ \
	    -r flow/top/merge_gds.py > $(1)/logs/gds.log 2>&1 || { tail -n 20 $(1)/logs/gds.log; exit 1; }
endef
$(eval $(call eco_merge,$(ECO_TOP),$(ECO_TILE_START)))
$(eval $(call eco_merge,$(ECO_TILE_TOP),$(ECO_TILE)))

eco-trial-top: $(ECO_TOP)/tpg_top.gds

# Flat timing with fill, clock spread, stricter antenna and TopMetal2 spacing of each trial at the top
# $(call eco_checks,FOLDER,TILE_FOLDER)
eco_top_keep = -o $(1)/tpg_top.def -o $(1)/tpg_top.gds -o $(1)/tpg_top.odb -o $(2)/tpg_tile.def -o $(2)/tpg_tile.gds
define eco_checks
	$(MAKE) --no-print-directory FLAT_DIR=$(1)/flat FLAT_TILE_DEF=$(2)/tpg_tile.def FLAT_TOP_DEF=$(1)/tpg_top.def \
	    FLAT_TILE_NETLIST=$(2)/tpg_tile.v FLAT_TOP_NETLIST=$(1)/tpg_top.v \
	    FLAT_TILE_SPEF=$(2)/tpg_tile.spef FLAT_TOP_SPEF=$(1)/tpg_top.spef \
	    TOP_GDS=$(1)/tpg_top.gds $(call eco_top_keep,$(1),$(2)) flat-timing clock-spread tm2-spacing
	$(MAKE) --no-print-directory TOP_BUILD=$(1) TOP_TILE_LEF=$(2)/tpg_tile.lef STRICT_ANTENNA_DIR=$(1)/strict_antenna \
	    $(call eco_top_keep,$(1),$(2)) strict-antenna
endef

eco-trial-checks: $(ECO_TOP)/tpg_top.gds $(ECO_TILE_TOP)/tpg_top.gds
	$(call eco_checks,$(ECO_TOP),$(ECO_TILE_START))
	$(call eco_checks,$(ECO_TILE_TOP),$(ECO_TILE))
	$(KLAYOUT_PYTHON) scripts/gds_cell_match.py $(ECO_TILE_TOP)/tpg_top.gds $(ECO_TILE)/tpg_tile.gds --cell tpg_tile \
	    --other $(ECO_TILE_START)/tpg_tile.gds | tee $(ECO_TILE_TOP)/tile_match.txt

eco-trial: eco-trial-tile eco-trial-top $(ECO_TILE_TOP)/tpg_top.gds eco-trial-checks

# Digests of the released layouts that every ECO starts from (written at a release, then committed)
eco-digests: $(ECO_TILE_START)/tpg_tile.def $(ECO_TILE_START)/tpg_tile.gds $(ECO_TOP_START)/tpg_top.def $(ECO_TOP_START)/tpg_top.gds
	sha256sum $^ > $(ECO_RELEASE_DIGESTS)

# The start check must refuse a layout that is not the release, and the compare a moved neighbour
eco-start-fault: $(ECO_TILE_START)/tpg_tile.def $(ECO_RELEASE_DIGESTS)
	@mkdir -p $(ECO_DIR)/start_fault
	python3 -c "import re,sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r'(\+ PLACED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1), end='')" \
	    $(ECO_TILE_START)/tpg_tile.def > $(ECO_DIR)/start_fault/tpg_tile.def
	! cmp -s $(ECO_TILE_START)/tpg_tile.def $(ECO_DIR)/start_fault/tpg_tile.def
	sed -n 's| $(ECO_TILE_START)/tpg_tile.def$$| $(ECO_DIR)/start_fault/tpg_tile.def|p' $(ECO_RELEASE_DIGESTS) \
	    > $(ECO_DIR)/start_fault/start.sha256
	test -s $(ECO_DIR)/start_fault/start.sha256
	! sha256sum -c $(ECO_DIR)/start_fault/start.sha256 > $(ECO_DIR)/start_fault/start.log 2>&1
	grep -q "FAILED" $(ECO_DIR)/start_fault/start.log
	@echo "eco-start-fault: a changed start layout is refused"

eco-compare-fault: $(ECO_TILE_START)/tpg_tile.def
	sh flow/eco/compare_fault.sh $(ECO_TILE_START)/tpg_tile.def $(ECO_DIR)/compare_fault
