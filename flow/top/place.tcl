source flow/top/settings.tcl
set stage_input $build/1_floorplan.odb
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Read data registers
source flow/top/read_registers.tcl
source flow/top/sram_enables.tcl

# Global placement
global_placement -timing_driven -routability_driven -density $place(density)

# Spare groups in the west strip, the spine and the east strip
# The pair channels between the SRAMs are served from both ends.
set block [ord::get_db_block]
set column {1e30 0}
set tile_span {1e30 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $sram_cell} {
        set column [list [expr {min([lindex $column 0], [ord::dbu_to_microns [$box xMin]])}] \
            [expr {max([lindex $column 1], [ord::dbu_to_microns [$box xMax]])}]]
    } elseif {$master eq $tile_cell} {
        set tile_span [list [expr {min([lindex $tile_span 0], [ord::dbu_to_microns [$box xMin]])}] \
            [expr {max([lindex $tile_span 1], [ord::dbu_to_microns [$box xMax]])}]]
    }
}
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set spare(boxes) [list \
    [list link $core_x1 $core_y1 [lindex $column 0] $core_y2] \
    [list spine [lindex $column 1] $core_y1 [lindex $tile_span 0] $core_y2] \
    [list east [lindex $tile_span 1] $core_y1 $core_x2 $core_y2]]
set sram_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        lappend sram_spans [list [ord::dbu_to_microns [[$inst getBBox] yMin]] [ord::dbu_to_microns [[$inst getBBox] yMax]]]
    }
}
set sram_spans [lsort -real -index 0 $sram_spans]
set spare(far_boxes) {}
for {set k 1} {$k < [llength $sram_spans]} {incr k} {
    set below [lindex $sram_spans [expr {$k - 1}] 1]
    set above [lindex $sram_spans $k 0]
    if {$above - $below >= $sram(channel) / 2} {
        lappend spare(far_boxes) [list [lindex $column 0] $below [lindex $column 1] $above]
    }
}
set spare(regions) {}
set spare(report) $reports/spares_inserted.txt
source flow/common/spares.tcl
spare_insert

# Scan chains by location
source flow/top/scan_stitch.tcl

# A buffer at every port, after the chains are joined to theirs
# The port nets are then held, since later repairs can move loads onto a port's own net (seen on rst_tp_n
# after the tree), where the sign-off wants a buffer. The clock ports get theirs after the tree.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni $cts(clock_ports)} {
        $net setDoNotTouch 1
    }
}

# The link ports' buffers join their pair's section of the link strip, where the compares that they drive
# stand; outside the strip's groups they would be legalized east of it, and every link bit would cross the
# strip twice
set strip_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^link_(data|valid|frame)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
        continue
    }
    set link [expr {$bus eq "data" ? $bit / 32 : $bit}]
    set strip_group [[ord::get_db_block] findGroup link_strip_[expr {$link / 2}]]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getGroup] eq "NULL"} {
            $strip_group addInst $inst
            incr strip_buffers
        }
    }
}
puts "Link port buffers held in the link strip: $strip_buffers"

# Reset trees
# Timed placement strings each region's reset net through a series chain of buffers, up to 5 ns long, and
# repair_design alone lays them as chains along the loads. So those buffers are taken out, and each net gets
# buffers over squares of the loads, small ones driven from large ones, before repair_design.
source flow/top/reset_nets.tcl
set reset_buffers [reset_tree buffers]
puts "Reset tree buffers removed: [llength $reset_buffers]"
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}
foreach driver [reset_drivers] {
    foreach side $reset(bins) {
        reset_bins $driver $side reset_tree
    }
}
puts "Reset tree buffers placed: [llength [reset_tree buffers]]"

# Repair and legalize
estimate_parasitics -placement
repair_design -max_wire_length $repair(max_wire_length)
source flow/top/repeaters.tcl
size_repeaters
set_dont_touch [reset_tree nets]
estimate_parasitics -placement
repair_timing -setup -max_passes 10
unset_dont_touch [reset_tree nets]
source flow/top/port_loads.tcl
pad_port_loads $cts(clock_ports)
source flow/top/strip_followers.tcl
hold_strip_followers
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/2_place_paths.rpt
report_design_area

write_db $build/2_place.odb
write_def $build/2_place.def
