source flow/top/settings.tcl
set stage_input $build/1_floorplan.odb
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Read data registers
source flow/top/read_registers.tcl

# Global placement
global_placement -timing_driven -routability_driven -density $place(density)

# Scan chains by location
source flow/top/scan_stitch.tcl

# A buffer at every port, after the chains are joined to theirs
buffer_ports -inputs -outputs

# Repair and legalize
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/2_place_paths.rpt
report_design_area

write_db $build/2_place.odb
write_def $build/2_place.def
