source flow/tile/settings.tcl

foreach corner $repair(corners) { read_liberty $liberty($corner) }
read_db $build/7_eco.odb
set ::clock_tree_built 1
source flow/tile/scenes.tcl

# The fill room opens again for fill
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal3"} {
        odb::dbObstruction_destroy $obstruction
    }
}

filler_placement $fill(cells)
global_connect
check_placement

# Database before fill, written before extraction, which drops the router's patches
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/$design.v

# Timing on extracted wires before fill, for comparison with the filled layout
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/8_final.spef
read_spef $build/8_final.spef
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/final_checks.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
