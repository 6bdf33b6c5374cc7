# Tool commands and their kit inputs, shared by the Makefile and the layout makefiles in flow/

THREADS ?= 4
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit views
STDCELL_LIB_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LIB_SLOW = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_LEF = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SRAM_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds

# Synthesis: $(SYNTH) LEVEL OUT_DIR SDC_FILES -- RTL_FILES
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Place and route: takes OpenROAD's command line and Tcl; $(PNR) SCRIPT runs one stage and exits
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_EXE = /usr/local/bin/laypnr
PNR_VERSION = laypnr --version
# The layout tool's tree builder spends skew on timing unless bounded
export PNR_CTS_ARGS = -max_skew 0.15
# Settings that only the layout tool has, as procedures the layout stages call
export PNR_HOOKS = tools/layout_hooks.tcl

# Simulation, with the kit's models of the cells and SRAMs that the RTL places
SIM = poppy sim
SIM_VERSION = poppy --version
SIM_OPTIONS = -nospecify -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	-v $(KIT)/sg13g2_sram/verilog/$(SRAM).v -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	--timescale 1ns/1ps

# Directed hit cases of the tile, on the RTL or a patched copy of it
TILE_HITS_SIM = $(SIM) --top tpg_tile_hits_tb --threads $(THREADS) $(SIM_OPTIONS)

# Directed cases of the top's arrival compare, on the RTL or a patched copy of it
SUPPRESS_SIM = $(SIM) --top tpg_suppress_tb --threads $(THREADS) $(SIM_OPTIONS)

# Directed memory test cases, with the bench's own SRAM model in place of the kit's
BIST_SIM = $(SIM) --top tpg_bist_tb --threads $(THREADS) -nospecify -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --timescale 1ns/1ps

# Equivalence
EQUIV = eqcheck
EQUIV_VERSION = eqcheck --version

# Static timing, pictures and the GDS merge (open tools)
STA = sta
OPENROAD = openroad
KLAYOUT = klayout
