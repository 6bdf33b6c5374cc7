source flow/tile/settings.tcl

foreach corner $repair(corners) { read_liberty $liberty($corner) }
read_db $build/5_clock_tree.odb
set ::clock_tree_built 1
source flow/tile/scenes.tcl

# Diodes at the input ports
# The abstract that the top routes against has no antenna areas, so the top's
# wire into an input pin is checked there against nothing. Each input gets a
# diode beside the cell that it drives in here.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna(diode)]
set count 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads]} continue
    set inst [odb::dbInst_create $block $diode "port_diode_$count"]
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
}
puts "Port diodes: $count"
detailed_placement
check_placement
global_connect

foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# Repair on the global routes
# The configuration read paths cross the tile and detour round the fill bands,
# and fill loads every wire, so setup is repaired again on the routes.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair(groute_setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt

# Antenna repair, then the routes are checked again
repair_antennas $antenna(diode) -ratio_margin $antenna(ratio_margin)
check_placement
global_connect
check_antennas -report_file $reports/groute_antennas.rpt

# Reports, and the wires estimated from the routes for the power estimate
estimate_parasitics -global_routing -spef_file $build/6_global_route.spef
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/groute_checks.rpt

write_db $build/6_global_route.odb
write_verilog $build/6_global_route.v
