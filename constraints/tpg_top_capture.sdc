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
# Capture mode: every scan flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Capture mode: the reset ports drive the reset trees through the synchronizer bypass, and the SRAM enables are held low.
set_case_analysis 1 [get_ports scan_mode]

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
# With scan_en at 0 the chains carry nothing in a capture cycle, so their ports get the functional mode's bound
# instead of a clock, and stay constrained where they meet the tiles' pins.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {scan_in[*]}]
# No hold check on a chain input that carries nothing while scan_en is 0.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The same bound on the chain outputs, which the tester does not strobe in a capture cycle.
set_max_delay -ignore_clock_latency 6.666 -to [get_ports {scan_out[*]}]
# No hold check on a chain output that is not strobed in a capture cycle.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets through the synchronizer bypass
# Under scan_mode each reset port reaches every reset pin of its tree, tiles included, with no synchronizer in the
# way. The tester moves a reset port only while both clocks are stopped, so the port has no clock, and the bound
# keeps assertion and release within one clk_tp period of the pin as in functional mode.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {rst_tp_n presetn}]
# No hold or removal check from a reset port that changes only while the clocks are stopped.
set_false_path -hold -from [get_ports {rst_tp_n presetn}]

# clk_tp and pclk crossings
# The handshake's synchronizers and held registers cross as in functional mode, and each way keeps the bound of one
# clk_tp period, so the held bits settle well inside the two synchronizer cycles.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks pclk] -to [get_clocks clk_tp]
# The same bound for the acknowledge and the read data going back to pclk.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_tp] -to [get_clocks pclk]
# No hold check between asynchronous clocks: the synchronizers and the held registers make any arrival safe.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_tp]
# As above, from clk_tp to pclk.
set_false_path -hold -from [get_clocks clk_tp] -to [get_clocks pclk]
