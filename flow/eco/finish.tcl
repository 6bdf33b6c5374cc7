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

# Antennas: none over the kit's limit, and no patch net over 150, the stricter check's bound
# A net over it is mended in the patch, with a spare diode or a route on another layer.
set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antenna_violations} {
    error "ECO: $antenna_violations antenna violations in $reports/eco_antennas.rpt"
}
set patch_nets [split [string trim [read [open $build/patch_nets.txt]]] \n]
set worst_ratio 0.0
set count 0
foreach net $patch_nets {
    set gates 0
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }
    if {!$gates} {
        puts "Patch net ratio $net: no gate"
        continue
    }
    set report $reports/eco_antenna_[incr count].rpt
    check_antennas -net $net -verbose -report_file $report
    set ratio ""
    set lines [split [read [open $report]] \n]
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        if {[regexp {Cumulative area ratio:\s+([0-9.]+)} [lindex $lines $index] -> value]
            && [string match "*(Cumulative area)*" [lindex $lines [expr {$index + 1}]]]} {
            set ratio [expr {$ratio eq "" ? $value : max($ratio, $value)}]
        }
    }
    if {$ratio eq ""} {
        error "ECO: no antenna ratio read for patch net $net in $report"
    }
    puts [format "Patch net ratio %s: %.1f" $net $ratio]
    set worst_ratio [expr {max($worst_ratio, $ratio)}]
}
if {$worst_ratio > 150.0} {
    error "ECO: a patch net reaches an antenna ratio of $worst_ratio, over 150"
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
foreach net $patch_nets {
    report_net $net >> $reports/eco_patch_nets.rpt
}
source flow/common/layout_gate.tcl
