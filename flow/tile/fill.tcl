source flow/tile/settings.tcl

foreach corner $repair(corners) { read_liberty $liberty($corner) }
read_db $build/8_final.odb
set ::clock_tree_built 1
source flow/tile/scenes.tcl

# Metal fill
source flow/common/insert_fill.tcl
puts "Fill: [insert_fill [ord::get_db_block] $build/fill.txt] boxes"

# Final views, written before extraction, which drops the router's patches
write_db $build/$design.odb
write_def $build/$design.def

# Timing on extracted wires, fill included
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$design.spef
read_spef $build/$design.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/filled_checks.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 > $reports/filled_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/filled_electrical.rpt
source flow/common/layout_gate.tcl
