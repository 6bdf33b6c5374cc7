source flow/tile/settings.tcl
set_thread_count $route(threads)

foreach corner $repair(corners) { read_liberty $liberty($corner) }
read_db $build/6_global_route.odb
set ::clock_tree_built 1
source flow/tile/scenes.tcl

lassign $route(layers) bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# A route with violations stops the flow, and is kept under another name
set antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]
set router_clean [expr {[file size $reports/route_drc.rpt] == 0}]
if {!$router_clean || $antenna_violations} {
    write_db $build/7_route_failed.odb
    error "Route: router violations in $reports/route_drc.rpt, $antenna_violations antenna violations"
}

write_db $build/7_route.odb
