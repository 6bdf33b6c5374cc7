# Clock
create_clock -name clk_tp -period 6.666 [get_ports clk_tp]
set_clock_uncertainty -setup 0.2 [get_clocks clk_tp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tp]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test control
# Functional mode: clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port loads
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# Every tile port meets a top register within one clk_tp cycle, and the top's share of that cycle is the delay below.
# The top's share is a slow-corner clock-to-output of about 0.5 ns plus its buffered wire, which we allow at about
# 1.2 ns per millimetre:
#   in_*      read data registers in the SRAM pair channels, or the read controller in the spine, up to 1.5 mm away: 2.5 ns
#   sum_*     capture registers in the east strip beside the tile, after the hit-flag decode into their clock gates: 3.5 ns
#   cfg_*     configuration registers near the south-east corner, broadcast up to 2 mm to all four tiles: 3.5 ns
#   rst_tp_n  the reset synchronizer on the south edge and the top's reset tree across the die: 3.0 ns
# That leaves the tile at least 3 ns for its reset tree, the hit decode into L0 and the paths to its output pins.
set on_clk_tp [at_mean_arrival clk_tp]

# Read data from the top
set samples [get_ports {in_valid in_depth[*] in_sample[*]}]
set_input_delay {*}$on_clk_tp -max 2.5 $samples
set_input_delay {*}$on_clk_tp -min 0.0 $samples

# Tower sums to the top
set sums [get_ports {sum_valid sum_hit[*] sum_prompt[*] sum_late[*] sum_deep[*]}]
set_output_delay {*}$on_clk_tp -max 3.5 $sums
set_output_delay {*}$on_clk_tp -min 0.0 $sums

# Configuration bus
set config_in [get_ports {cfg_write cfg_read cfg_select cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$on_clk_tp -max 3.5 $config_in
set_input_delay {*}$on_clk_tp -min 0.0 $config_in
set_output_delay {*}$on_clk_tp -max 3.5 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$on_clk_tp -min 0.0 [get_ports {cfg_rdata[*]}]

# Synchronized reset
set_input_delay {*}$on_clk_tp -max 3.0 [get_ports rst_tp_n]
set_input_delay {*}$on_clk_tp -min 0.0 [get_ports rst_tp_n]

# Scan data
# The chains carry nothing in functional mode, and their ports are timed in shift mode only. They are bounded
# like asynchronous ports instead, so that they stay constrained where they meet the other level's pins.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {scan_in[*]}]
# No hold check on a chain input that carries nothing in functional mode.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The same bound on the chain outputs, which nothing reads in functional mode.
set_max_delay -ignore_clock_latency 6.666 -to [get_ports {scan_out[*]}]
# No hold check on a chain output that nothing reads in functional mode.
set_false_path -hold -to [get_ports {scan_out[*]}]
