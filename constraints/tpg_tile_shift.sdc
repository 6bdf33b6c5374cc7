# Clock
create_clock -name clk_tp -period 40.0 [get_ports clk_tp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_tp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tp]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test control
# scan_en is not held here: it is timed from its port against its budget below, to the scan enable of every flop
# and the test enable of every clock gate. The functional paths are timed at the shift clock as well.

# Port loads
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# The functional budgets stay as they are. The chain ports connect straight to the top's scan ports, so they take the
# top's 16 ns plus 2.5 ns of buffered wire from the south edge.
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

# Scan
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$on_clk_tp -max 18.5 $scan_in
set_input_delay {*}$on_clk_tp -min 0.0 $scan_in
set_output_delay {*}$on_clk_tp -max 18.5 [get_ports {scan_out[*]}]
set_output_delay {*}$on_clk_tp -min 0.0 [get_ports {scan_out[*]}]
