source flow/top/settings.tcl
set_thread_count $route(threads)
set corners $repair(corners)
set stage_input $build/4_groute.odb
set tree_built 1
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

lassign $route(layers) bottom top
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# A route with violations stops the flow, and is kept under another name
set antenna_violations [check_antennas -report_file $reports/5_route_antennas.rpt]
if {[file size $reports/5_route_drc.rpt] || $antenna_violations} {
    write_db $build/5_route_failed.odb
    error "Route: router violations in $reports/5_route_drc.rpt, $antenna_violations antenna violations"
}

write_db $build/5_route.odb
