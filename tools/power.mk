# Simulator commands of the power estimate and the four-state check

# Testbench run with the activity window beside it; $(call power_sim,EXTRA_TOPS)
power_sim = $(SIM) $(foreach top,tpg_tb power_ratio_window $(1),--top $(top)) --threads $(THREADS) $(SIM_OPTIONS)

# Four-state reset check of the block top, from unknown registers
XCHECK_SIM = $(SIM) --top xcheck --threads $(THREADS) $(SIM_OPTIONS)

# Gate-level testbench run that counts every net's activity from a time in ps to the end of the run
# $(call gate_activity_sim,FROM_PS,ACTIVITY_FILE)
gate_activity_sim = $(SIM) --top tpg_tb --threads $(THREADS) $(SIM_OPTIONS) \
	--activity $(2) --activity-scope tpg_tb.dut --activity-from $(1)
