source flow/top/settings.tcl
set stage_input $build/2_place.odb
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -allow_congestion -congestion_report_file $reports/3_groute_congestion.rpt \
    -guide_file $build/3_groute.guide

# Timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/3_groute_paths.rpt

write_db $build/3_groute.odb
write_def $build/3_groute.def
