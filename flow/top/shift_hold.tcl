source flow/top/settings.tcl
set corners $repair(corners)
set stage_input $build/3_1_clock_tree.odb
set tree_built 1
set sdc $shift_sdc
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
hook_extraction_rules $extraction_rules

# scan_en's crossing arrivals
# The sign-off bounds them by one shift period, and they have about 7 ns to spare. The repair leaves them out:
# with them in, it took other choices on the same slacks, and those layouts did not route (record "Release 1.7").
set_false_path -from [get_clocks clk_tp] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_tp]

# More hold at the SRAMs and the port registers
source flow/top/hold_margins.tcl

# Setup and hold in shift mode
# The functional constraints leave the scan ports without a hold check, and the reset ports' bound through the
# synchronizers' bypass holds only in shift mode, so these paths are repaired here, on the shift constraints in
# a session of their own.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
source flow/top/port_loads.tcl
pad_port_loads
source flow/top/strip_followers.tcl
hold_strip_followers
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 > $reports/3_shift_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $reports/3_shift_hold.rpt

write_db $build/3_clock_tree.odb
write_def $build/3_clock_tree.def
