# Clocks
create_clock -name clk_tp -period 6.666 [get_ports clk_tp]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks clk_tp]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_tp pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode: clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the path and the SRAM enables are free.
set_case_analysis 0 [get_ports scan_mode]

# Port loads
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_tp: links, west edge
set on_clk_tp [at_mean_arrival clk_tp]
set links [get_ports {link_data[*] link_valid[*] link_frame[*]}]
set_input_delay {*}$on_clk_tp -max 2.7 $links
set_input_delay {*}$on_clk_tp -min 0.0 $links

# clk_tp: streams, east edge
set streams [get_ports {stream_data[*] stream_valid[*] stream_frame[*]}]
set_output_delay {*}$on_clk_tp -max 3.0 $streams
set_output_delay {*}$on_clk_tp -min 0.0 $streams

# pclk: APB4, south edge
set on_pclk [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$on_pclk -max 10.0 $apb_in
set_input_delay {*}$on_pclk -min 0.0 $apb_in
set_output_delay {*}$on_pclk -max 10.0 $apb_out
set_output_delay {*}$on_pclk -min 0.0 $apb_out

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

# Asynchronous resets
# Both resets are asserted asynchronously and released through two-flop synchronizers, so their ports have no clock.
# The bound keeps assertion within one clk_tp period at every flop that the port reaches.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {rst_tp_n presetn}]
# No hold check on an asynchronous reset, whose release is synchronized.
set_false_path -hold -from [get_ports {rst_tp_n presetn}]

# clk_tp and pclk crossings
# The clocks are asynchronous, and only the handshake's synchronizers and the held address, write data and read data
# cross between them. Each way is bounded to one clk_tp period, so the held bits settle well inside the two
# synchronizer cycles that the request or acknowledge takes.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks pclk] -to [get_clocks clk_tp]
# The same bound for the acknowledge and the read data going back to pclk.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_tp] -to [get_clocks pclk]
# No hold check between asynchronous clocks: the synchronizers and the held registers make any arrival safe.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_tp]
# As above, from clk_tp to pclk.
set_false_path -hold -from [get_clocks clk_tp] -to [get_clocks pclk]
