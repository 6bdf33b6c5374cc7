# Timing, antennas and views of a patched level
set level $::env(ECO_LEVEL)
if {$level eq "tile"} {
    set ::env(TILE_BUILD) $::env(ECO_BUILD)
    source flow/tile/settings.tcl
    foreach corner $repair(corners) { read_liberty $liberty($corner) }
    read_lef $tech_lef
    read_lef $cell_lef
    read_def $build/$design.def
    set ::clock_tree_built 1
    source flow/tile/scenes.tcl
} else {
    set ::env(TOP_BUILD) $::env(ECO_BUILD)
    source flow/top/settings.tcl
    set corners $repair(corners)
    define_corners {*}$corners
    foreach corner $corners {
        foreach file $liberty($corner) { read_liberty -corner $corner $file }
    }
    foreach lef [list $tech_lef $cell_lef $sram_lef $tile_lef] { read_lef $lef }
    read_def $build/$design.def
    set ::clock_tree_built 1
    foreach file $sdc { read_sdc $file }
    source $wire_rc
    source flow/common/cut_resistance.tcl
    set_cut_resistance $tech_lef
    hook_extraction_rules $extraction_rules
}

# Antennas of the patch nets stay under the limit, or the patch adds a spare diode
set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antenna_violations} {
    error "ECO: $antenna_violations antenna violations in $reports/eco_antennas.rpt"
}

write_db $build/$design.odb
write_verilog $build/$design.v

# Timing on extracted wires, fill included
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$design.spef
if {$level eq "tile"} {
    read_spef $build/$design.spef
} else {
    foreach corner $corners {
        exec python3 flow/common/scale_spef.py --factor $eco(rc_$corner) -o $build/${design}_$corner.spef $build/$design.spef
        read_spef -corner $corner $build/${design}_$corner.spef
    }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/eco_checks.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
foreach net [split [string trim [read [open $build/patch_nets.txt]]] \n] {
    report_net $net >> $reports/eco_patch_nets.rpt
}
source flow/common/layout_gate.tcl
