source flow/top/settings.tcl
set_thread_count $route(threads)
set corners $repair(corners)
set stage_input $build/5_route.odb
set tree_built 1
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
hook_extraction_rules $extraction_rules
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Parasitics as the sign-off takes them
# The extraction rules are nominal, and the sign-off times the slow corner on 1.12 times their capacitance and
# the fast one on 0.88 times. On nominal wires the flow saw hold at +0.10 ns where the sign-off saw -0.014 ns.
proc read_corner_parasitics {name} {
    global build extraction_rules eco
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/$name.spef
    foreach corner {slow fast} {
        exec python3 flow/common/scale_spef.py --factor $eco(rc_$corner) -o $build/${name}_$corner.spef $build/$name.spef
        read_spef -corner $corner $build/${name}_$corner.spef
    }
}
read_corner_parasitics 5_route
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

source flow/common/eco_nets.tcl
set before [net_pins]

# Repair
global_route -start_incremental
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
# The registers behind the input ports and the SRAMs keep the extra hold uncertainty of the earlier repairs,
# since the setup repair above can speed up their paths (flat timing read -0.05 ns at the link inputs without)
set repair(port_hold_uncertainty) $eco(port_hold_uncertainty)
source flow/top/hold_margins.tcl
repair_timing -hold -hold_margin $eco(hold_margin)
detailed_placement
check_placement

# Touched nets lose their wires and are routed again
puts "ECO: [unroute_touched $before] nets touched"
global_route -end_incremental

lassign $route(layers) bottom top
detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set antenna_violations [check_antennas -report_file $reports/5_eco_antennas.rpt]
if {[file size $reports/5_eco_drc.rpt] || $antenna_violations} {
    write_db $build/5_eco_failed.odb
    error "ECO: router violations in $reports/5_eco_drc.rpt, $antenna_violations antenna violations"
}

# Timing after the round
read_corner_parasitics 5_eco
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_electrical.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $reports/5_eco_hold.rpt

write_db $build/5_eco.odb
