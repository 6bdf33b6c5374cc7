source flow/top/settings.tcl
set_thread_count $route(threads)
set corners $repair(corners)
set stage_input $build/5_route.odb
set tree_built 1
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
hook_extraction_rules $extraction_rules
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Parasitics as the sign-off takes them
# The extraction rules are nominal, and the sign-off times the slow corner on 1.12 times their capacitance and
# the fast one on 0.88 times. On nominal wires the flow saw hold at +0.10 ns where the sign-off saw -0.014 ns.
proc read_corner_parasitics {name} {
    global build extraction_rules eco
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/$name.spef
    foreach corner {slow fast} {
        exec python3 flow/common/scale_spef.py --factor $eco(rc_$corner) -o $build/${name}_$corner.spef $build/$name.spef
        read_spef -corner $corner $build/${name}_$corner.spef
    }
}
read_corner_parasitics 5_route
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

source flow/common/eco_nets.tcl

# Two rounds of repair, each on the wires of the round before
# One round left slew, capacitance and setup misses on nets that its own rerouting lengthened (a slew of
# 2.67 ns against 2.51 ns and -0.05 ns on the layout with the links' threshold copies), so a second round
# repairs on the rerouted wires.
lassign $route(layers) bottom top
foreach round {1 2} {
    set suffix [expr {$round == 1 ? "" : "_round2"}]
    set before [net_pins]
    global_route -start_incremental

    # Tiles' clock pins against the top's registers, on these wires
    if {$round == 1} {
        source flow/top/tile_clocks.tcl
    }

    # Repair
    source flow/top/port_loads.tcl
    set port_loads [hold_port_loads]
    set port_cells [lock_port_diodes]
    set_max_transition $eco(max_slew) [current_design]
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) \
        -max_wire_length $repair(max_wire_length)
    source flow/top/repeaters.tcl
    size_repeaters
    repair_timing -setup -setup_margin $eco(setup_margin)
    # The registers behind the input ports keep the extra hold uncertainty of the earlier repairs, since the
    # setup repair above can speed up their paths (flat timing read -0.05 ns at the link inputs without)
    # The SRAMs' inputs are left out: delay cells before them broke an SRAM data pin's slew limit (0.641 ns
    # against 0.595 ns), and their hold was repaired with its margin in the earlier stages.
    set repair(port_hold_uncertainty) $eco(port_hold_uncertainty)
    set repair(sram_hold_uncertainty) 0.0
    source flow/top/hold_margins.tcl
    repair_timing -hold -hold_margin $eco(hold_margin)
    unset_dont_touch $port_loads

    source flow/top/strip_followers.tcl
    hold_strip_followers
    detailed_placement
    check_placement

    # Touched nets lose their wires and are routed again
    puts "ECO: round $round, [unroute_touched $before] nets touched"
    global_route -end_incremental

    detailed_route -output_drc $reports/5_eco${suffix}_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -verbose 1
    set antenna_violations [check_antennas -report_file $reports/5_eco${suffix}_antennas.rpt]
    if {[file size $reports/5_eco${suffix}_drc.rpt] || $antenna_violations} {
        write_db $build/5_eco_failed.odb
        error "ECO: router violations in $reports/5_eco${suffix}_drc.rpt, $antenna_violations antenna violations"
    }
    unlock_port_diodes $port_cells

    # Timing after the round
    read_corner_parasitics 5_eco
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
set port_cells [lock_port_diodes]

# Long wires into SRAM inputs and other pins over their slew limit
# Sizing a driver does not cut a long wire's own RC, and an SRAM data pin allows only 0.595 ns of slew. Which
# wires end over the limit is known only once they are routed, so after the round an SRAM input over its limit
# gets a buffer half way along its wire, and the changed nets are routed again. A gate's input over the
# Liberty's limit gets the same: with the memory test an o21ai_1 in the spine drove 375 um into a buffer in a
# pair channel at a slew of 3.4 ns after both rounds (record "Release 1.5").
proc buffer_long_wires {} {
    global reports sram_cell eco
    set block [ord::get_db_block]
    set slew_report $reports/5_eco_sram_slew.rpt
    report_check_types -max_slew -violators > $slew_report
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set count 0
    set handle [open $slew_report r]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> instance_name pin_name]} {
            continue
        }
        set inst [$block findInst [string map {[ \[ ] \]} $instance_name]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram_cell} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] x y
        set middle [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}] \
            [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]]
        set pin [get_pins [string map {[ \\[ ] \\]} "$instance_name/$pin_name"]]
        insert_buffer -buffer_cell $eco(sram_buffer) -load_pins $pin -location $middle \
            -buffer_name sram_wire -net_name sram_wire
        incr count
    }
    close $handle
    return $count
}

# Register clock pins at the end of long leaves
# The tree builder can leave a register far from its leaf buffer: a spare flop in a pair channel hung 570 um
# from its leaf, at 153 ps of slew at the typical corner against the sign-off's 150 ps at register clock
# pins. A register clock pin over the bound at the slow corner gets a buffer half way along its wire.
proc buffer_clock_pins {} {
    global eco
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$inst findITerm D] eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [string map {\\ {}} "[$inst getName]/CLK"]
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[get_property $pin slew_max] <= $eco(max_clock_pin_slew)} {
            continue
        }
        set box [$iterm getBBox]
        lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] x y
        set middle [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}] \
            [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell $eco(clock_pin_buffer) -load_pins $pin -location $middle \
            -buffer_name clock_pin -net_name clock_pin
        incr count
    }
    return $count
}

set before [net_pins]
global_route -start_incremental
set clock_buffers [buffer_clock_pins]
puts "ECO: $clock_buffers buffers on long wires into register clock pins"
set sram_buffers [expr {[buffer_long_wires] + $clock_buffers}]
puts "ECO: $sram_buffers buffers on long wires into SRAM inputs, clock pins and other pins over their slew limit"
if {$sram_buffers} {
    detailed_placement
    check_placement
    puts "ECO: [unroute_touched $before] nets touched"
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_sram_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set antenna_violations [check_antennas -report_file $reports/5_eco_sram_antennas.rpt]
    if {[file size $reports/5_eco_sram_drc.rpt] || $antenna_violations} {
        write_db $build/5_eco_failed.odb
        error "ECO: router violations in $reports/5_eco_sram_drc.rpt, $antenna_violations antenna violations"
    }
    read_corner_parasitics 5_eco
} else {
    global_route -end_incremental
}
check_port_diodes
unlock_port_diodes $port_cells
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_electrical.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $reports/5_eco_hold.rpt

write_db $build/5_eco.odb
