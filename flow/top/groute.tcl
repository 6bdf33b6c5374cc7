source flow/top/settings.tcl
set corners $repair(corners)
set stage_input $build/3_clock_tree.odb
set tree_built 1
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
hook_extraction_rules $extraction_rules

# Diodes
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna(diode)]
set diodes 0
proc add_diode {net x y {prefix tile_diode} {orientation R0}} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode "${prefix}_$diodes"]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

# Port gates and their free sites
source flow/top/port_loads.tcl
set port_gates [pad_port_loads]

# Diodes at the input ports
# The chip's own routing adds metal to every net that reaches an input port, on the same gates, so each
# gate on such a net gets a diode beside it, whatever ratio the block's wiring gives it. The diode takes
# the sites that the gate has kept free since placement, in the gate's row, and needs no legalization.
set_placement_padding -instances $port_gates -right 0 -left 0
set spans [row_spans]
foreach net [port_nets] {
    # Port nets are held after buffering; the hold is lifted for the diode alone
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach gate [port_gates $net] {
        set box [$gate getBBox]
        set x [expr {[diode_side $gate $spans] eq "right" ? [$box xMax] : [$box xMin] - [diode_width]}]
        add_diode $net $x [$box yMin] port_diode [dict get {R0 R0 MY R0 MX MX R180 MX} [$gate getOrient]]
    }
    $net setDoNotTouch $held
}
puts "Diodes at the input ports: $diodes"
set port_diodes $diodes
set port_cells [lock_port_diodes]

# Diodes at the tiles' edges
# The tile abstract has no antenna areas, so a top wire into a tile input is checked against nothing, and a
# gate that a tile output drives sees only the top's part of its wire. Each gets a diode beside it.
# They come after the port diodes, which are locked by then: a tile diode legalized first could take a port
# gate's free site (one did, beside a scan_mode bypass mux at tile 3's reset pin).
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne $tile_cell} {
        continue
    }
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $tile} {
                    add_diode $net {*}[[$load getInst] getLocation]
                }
            }
        }
    }
}
puts "Diodes at the tiles' edges: [expr {$diodes - $port_diodes}]"

detailed_placement
check_placement
check_port_diodes
global_connect

# Global route
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/4_groute_congestion.rpt -verbose

# Repair on the global routes
# Long nets between the link logic and the read controller take detours around the pair channels that
# placement does not foresee, so slew and setup are repaired again on the routes, and the moved cells rerouted.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
source flow/top/reset_nets.tcl
set port_loads [hold_port_loads]
repair_design -max_wire_length $repair(max_wire_length)
source flow/top/repeaters.tcl
size_repeaters
set_dont_touch [reset_tree nets]
repair_timing -setup -setup_margin $repair(setup_margin)
unset_dont_touch [reset_tree nets]
source flow/top/hold_margins.tcl
repair_timing -hold -hold_margin $repair(hold_margin)
unset_dont_touch $port_loads
source flow/top/strip_followers.tcl
hold_strip_followers
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/4_groute_congestion_repaired.rpt

# Antenna repair
repair_antennas $antenna(diode) -ratio_margin $antenna(ratio_margin)
check_placement
global_connect
check_antennas -report_file $reports/4_groute_antennas.rpt
check_port_diodes
unlock_port_diodes $port_cells

# Reports, and the wires estimated from the routes for the power estimate
estimate_parasitics -global_routing -spef_file $build/4_groute.spef
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/4_groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $reports/4_groute_hold.rpt

write_db $build/4_groute.odb
write_verilog $build/4_groute.v
