# Simulator commands of the power estimate and the four-state check

# Testbench run with the activity window beside it; $(call power_sim,EXTRA_TOPS)
power_sim = $(SIM) $(foreach top,tpg_tb power_ratio_window $(1),--top $(top)) --threads $(THREADS) $(SIM_OPTIONS)

# Four-state reset check of the block top, from unknown registers
XCHECK_SIM = $(SIM) --top xcheck --threads $(THREADS) $(SIM_OPTIONS)
