source flow/tile/settings.tcl

read_liberty $liberty(slow)
read_db $build/3_global_place.odb
foreach file $sdc { read_sdc $file }
source $wire_rc
source flow/common/cut_resistance.tcl
set_cut_resistance $tech_lef
hook_extraction_rules $extraction_rules
set_routing_layers -signal $routing(signal_layers) -clock $routing(signal_layers)

# Port buffers, so that the top sees one cell at each pin
buffer_ports

# Electrical repair
# The scan enable is held by case analysis in the functional constraints, so
# its four thousand loads get a buffer tree only through the tool's hook.
estimate_parasitics -placement
repair_design {*}[hook_repair_design_args]

# Timing repair at the real clock
repair_timing -setup -setup_margin $repair(setup_margin)

detailed_placement
improve_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/place_checks.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 -format end > $reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $build/4_place.odb
write_def $build/4_place.def
