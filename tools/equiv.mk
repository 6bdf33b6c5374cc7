# Equivalence checker: reference from the RTL, netlist copy, job file and proof

# Time limit of one proof, in seconds
EQUIV_BUDGET_S ?= 1200

equiv_libs_tpg_tile = $(STDCELL_LIB_SLOW)
equiv_libs_tpg_top = $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)
equiv_boxes_tpg_top = --blackbox tpg_tile

# $(call equiv_run,LEVEL,RUN_DIR,NETLIST,SYNTHESIS_STAGES,RTL_FILES)
# The scan outputs come off both sides, since the RTL ties them and the chains are stitched in the layout.
# The checker refuses inputs in its working folder and paths through symbolic links, so it runs in the
# resolved run folder with its inputs in in/. Only exit 0 is a pass.
define equiv_run
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top $(1) $(foreach lib,$(equiv_libs_$(1)),--lib $(realpath $(lib))) $(equiv_boxes_$(1)) \
		--remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(5) > $(2)/ref.log 2>&1 || \
		{ tail -20 $(2)/ref.log; exit 1; }
	python3 tools/equiv/drop_outputs.py $(3) --module $(1) --port scan_out -o $(2)/in/net.v
	cp -r $(4) $(2)/in/stages
	sed -e 's|@STDCELL_LIB@|$(realpath $(STDCELL_LIB_SLOW))|' -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB_SLOW))|' \
		-e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' tools/equiv/$(1).yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out | cut -c1-600; exit 1; }
	grep -o "Verdict: EQUIVALENT (exit 0).*" $(2)/eqcheck.out | cut -c1-600
endef
