source flow/tile/settings.tcl
set_thread_count $route(threads)

foreach corner $repair(corners) { read_liberty $liberty($corner) }
read_db $build/7_route.odb
set ::clock_tree_built 1
source flow/tile/scenes.tcl
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics as the sign-off takes them
# The extraction rules are nominal, and the sign-off times late paths on 1.12 times their capacitance and early
# ones on 0.88 times; the timing views are written the same way.
proc read_scaled_parasitics {name} {
    global build extraction_rules eco
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/$name.spef
    foreach side {max min} {
        exec python3 flow/common/scale_spef.py --factor $eco(rc_$side) -o $build/${name}_$side.spef $build/$name.spef
        read_spef -$side $build/${name}_$side.spef
    }
}
read_scaled_parasitics 7_route
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

source flow/common/eco_nets.tcl
set before [net_pins]

# Repair
global_route -start_incremental
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin)
detailed_placement
check_placement

# Touched nets lose their wires and are routed again
puts "ECO: [unroute_touched $before] nets touched"
global_route -end_incremental

lassign $route(layers) bottom top
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {[file size $reports/eco_drc.rpt] || $antenna_violations} {
    write_db $build/7_eco_failed.odb
    error "ECO: router violations in $reports/eco_drc.rpt, $antenna_violations antenna violations"
}

# Timing after the round
read_scaled_parasitics 7_eco
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

write_db $build/7_eco.odb
