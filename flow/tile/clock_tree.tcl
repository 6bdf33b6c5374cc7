source flow/tile/settings.tcl

foreach corner $repair(corners) { read_liberty $liberty($corner) }
read_db $build/4_place.odb
source flow/tile/scenes.tcl

clock_tree_synthesis -sink_clustering_size $cts(cluster_size) -distance_between_buffers $cts(buffer_distance) \
    {*}$cts(tool_args)

# Port budgets follow the tree
# The constraints place each port delay against the mean register clock
# arrival once the tree exists, so they are read again before any repair.
set ::clock_tree_built 1
dict for {mode files} $modes {
    foreach file $files { read_sdc -mode $mode $file }
}

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Timing repair on the propagated clock
repair_timing -setup -setup_margin $repair(tree_setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)

detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/clock_tree_checks.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 > $reports/clock_tree_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_tree_electrical.rpt

write_db $build/5_clock_tree.odb
