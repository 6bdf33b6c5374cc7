# Clocks
create_clock -name clk_tp -period 40.0 [get_ports clk_tp]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_tp pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_tp pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# scan_en is not held here: it is timed from its port against its budget below, to the scan enable of every flop
# and the test enable of every clock gate. The functional paths are timed at the shift clock as well.
# scan_mode is static in every test mode, so it is held and not timed: the reset ports drive the reset trees
# directly and the SRAMs are disabled.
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

# clk_tp: scan, south edge
# Chains 0 to 19 are on clk_tp. Chain 20 is the pclk chain and is timed with APB below.
set scan_tp_in [list scan_en scan_mode]
set scan_tp_out [list]
for {set chain 0} {$chain < 20} {incr chain} {
    lappend scan_tp_in "scan_in\[$chain\]"
    lappend scan_tp_out "scan_out\[$chain\]"
}
set scan_tp_in [get_ports $scan_tp_in]
set scan_tp_out [get_ports $scan_tp_out]
set_input_delay {*}$on_clk_tp -max 16.0 $scan_tp_in
set_input_delay {*}$on_clk_tp -min 0.0 $scan_tp_in
set_output_delay {*}$on_clk_tp -max 16.0 $scan_tp_out
set_output_delay {*}$on_clk_tp -min 0.0 $scan_tp_out

# pclk: APB4, south edge
set on_pclk [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$on_pclk -max 10.0 $apb_in
set_input_delay {*}$on_pclk -min 0.0 $apb_in
set_output_delay {*}$on_pclk -max 10.0 $apb_out
set_output_delay {*}$on_pclk -min 0.0 $apb_out

# pclk: scan chain 20
set_input_delay {*}$on_pclk -max 16.0 [get_ports {scan_in[20]}]
set_input_delay {*}$on_pclk -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$on_pclk -max 16.0 [get_ports {scan_out[20]}]
set_output_delay {*}$on_pclk -min 0.0 [get_ports {scan_out[20]}]

# pclk: scan_en
# scan_en also reaches the pclk chain's flops and clock gates, so it has the same budget on pclk.
set_input_delay {*}$on_pclk -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$on_pclk -min 0.0 -add_delay [get_ports scan_en]
# The arrival on clk_tp reaches the pclk registers as a crossing. It is bounded by one shift period, which
# takes precedence over the functional crossings' bound below; the arrival on pclk times those registers.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_tp] -through [get_ports scan_en] -to [get_clocks pclk]
# As above, the arrival on pclk into the clk_tp registers.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_tp]

# Asynchronous resets
# The resets have no clock. Under scan_mode each port reaches its whole reset tree, and the bound keeps that within
# one functional clk_tp period as in functional mode.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {rst_tp_n presetn}]
# No hold check on an asynchronous reset, which is held inactive while shifting.
set_false_path -hold -from [get_ports {rst_tp_n presetn}]

# clk_tp and pclk crossings
# The functional crossings stay in the netlist while shifting, and keep the functional bound of one clk_tp period.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks pclk] -to [get_clocks clk_tp]
# The same bound for the acknowledge and the read data going back to pclk.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_tp] -to [get_clocks pclk]
# No hold check between asynchronous clocks: the synchronizers and the held registers make any arrival safe.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_tp]
# As above, from clk_tp to pclk.
set_false_path -hold -from [get_clocks clk_tp] -to [get_clocks pclk]
