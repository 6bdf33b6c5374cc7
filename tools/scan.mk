# Simulator command of the scan shift run

# $(call scan_sim,CHAIN_TABLE_DIR,LEVEL) with LEVEL tile or top
scan_sim = $(SIM) --top scan_shift_tb --threads $(THREADS) $(SIM_OPTIONS) -I $(1) $(if $(filter top,$(2)),-DSCAN_TOP)
