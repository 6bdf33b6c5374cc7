source flow/top/settings.tcl
set corners $repair(corners)
set stage_input $build/5_eco.odb
set tree_built 1
source flow/top/read_design.tcl
hook_extraction_rules $extraction_rules

filler_placement $fill(cells)
global_connect
check_placement

# Database before fill, written before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/$design.v

# Timing on extracted wires before fill, scaled by corner as the sign-off takes them
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
foreach corner $corners {
    exec python3 flow/common/scale_spef.py --factor $eco(rc_$corner) -o $build/6_final_$corner.spef $build/6_final.spef
    read_spef -corner $corner $build/6_final_$corner.spef
}
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
