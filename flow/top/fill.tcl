source flow/top/settings.tcl
set corners $repair(corners)
set stage_input $build/6_final.odb
set tree_built 1
source flow/top/read_design.tcl
hook_extraction_rules $extraction_rules

# Metal fill
source flow/common/insert_fill.tcl
puts "Fill: [insert_fill [ord::get_db_block] $build/fill.txt] boxes"

# Final views, written before extraction, which drops the router's patches
write_db $build/$design.odb
write_def $build/$design.def

# Timing on extracted wires, fill included, scaled by corner as the sign-off takes them
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$design.spef
foreach corner $corners {
    exec python3 flow/common/scale_spef.py --factor $eco(rc_$corner) -o $build/${design}_$corner.spef $build/$design.spef
    read_spef -corner $corner $build/${design}_$corner.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/filled_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $reports/filled_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/filled_electrical.rpt
source flow/common/layout_gate.tcl
