source flow/tile/settings.tcl

read_liberty $liberty(slow)
read_db $build/2_power_grid.odb
foreach file $sdc { read_sdc $file }
source $wire_rc
source flow/common/cut_resistance.tcl
set_cut_resistance $tech_lef
hook_extraction_rules $extraction_rules
set_routing_layers -signal $routing(signal_layers) -clock $routing(signal_layers)

global_placement -timing_driven -density $place(density)

# Spare groups, named by the lane slot of their anchor
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set middle_bottom [expr {($die_height - $pins(middle_height)) / 2.0}]
set middle_top [expr {($die_height + $pins(middle_height)) / 2.0}]
set slot [expr {$middle_bottom / ($pins(lanes) / 2)}]
set spare(regions) [list [list mid 0 $middle_bottom $die_width $middle_top]]
for {set lane 0} {$lane < $pins(lanes)} {incr lane} {
    if {$lane < $pins(lanes) / 2} {
        set top [expr {$die_height - $lane * $slot}]
    } else {
        set top [expr {$middle_bottom - ($lane - $pins(lanes) / 2) * $slot}]
    }
    lappend spare(regions) [list lane$lane 0 [expr {$top - $slot}] $die_width $top]
}
set core [[ord::get_db_block] getCoreArea]
set spare(boxes) [list [list core [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]]
set spare(report) $reports/spares_inserted.txt
source flow/common/spares.tcl
spare_insert

source flow/common/scan_stitch.tcl

write_db $build/3_global_place.odb
