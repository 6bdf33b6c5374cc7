source flow/tile/settings.tcl
set_thread_count $route(threads)

define_corners {*}$repair(corners)
foreach corner $repair(corners) { read_liberty -corner $corner $liberty($corner) }
read_db $build/6_global_route.odb
set ::clock_tree_built 1
foreach file $sdc { read_sdc $file }
source $wire_rc
set_extraction_rules_file $extraction_rules
set_routing_layers -signal $routing(signal_layers) -clock $routing(signal_layers)

lassign $route(layers) bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

check_antennas -report_file $reports/route_antennas.rpt

write_db $build/7_route.odb
