# Metal fill boxes for both levels, from the kit's fill figures
# METAL_FILL=0 writes an empty list, so that the layouts go out without fill.
METAL_FILL ?= 1
FILL_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# $(call fill_boxes,DESIGN,GDS,SETTINGS,OUT,LOG), one layer a process, side by side
define fill_boxes
	@echo "$(1): fill boxes"
	@mkdir -p $(dir $(5))
	@rm -f $(4) $(4).*
	@if [ "$(METAL_FILL)" = 1 ]; then \
	    for layer in $(FILL_LAYERS); do \
	        $(KLAYOUT) -b -rd input=$(2) -rd design=$(1) -rd settings=$(3) -rd rules=$(FILL_RULES) \
	            -rd out=$(4).$$layer -rd layer=$$layer -r flow/common/fill.py > $(5).$$layer 2>&1 & \
	    done; \
	    failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	    for layer in $(FILL_LAYERS); do cat $(5).$$layer; done > $(5); \
	    if [ $$failed = 1 ]; then grep -v "^fill: [0-9]* instances" $(5) | tail -n 20; exit 1; fi; \
	    for layer in $(FILL_LAYERS); do cat $(4).$$layer; done > $(4); rm -f $(4).* $(5).*; \
	    grep "^fill: [A-Z]" $(5); \
	else \
	    echo "fill: METAL_FILL=$(METAL_FILL), no fill" | tee $(5); : > $(4); \
	fi
endef
