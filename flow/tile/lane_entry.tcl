# Lane entry fences for global placement, one beside each lane's sample pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set margin_y [expr {$floorplan(margin_rows) * [ord::dbu_to_microns $row_height]}]

# Pin slots as the floorplan cuts them
set middle_bottom [expr {($die_height - $pins(middle_height)) / 2.0}]
set slot [expr {($middle_bottom - $margin_y) / ($pins(lanes) / 2)}]

# Combinational fan-in back to registers, clock gates and ports
proc lane_entry_cone {iterms} {
    set cells [dict create]
    while {[llength $iterms]} {
        set iterms [lassign $iterms iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential] || [dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend iterms $input }
            }
        }
    }
    return $cells
}

# Cells of each lane's entry
# Cells that more than one lane reaches (the valid and depth decode) stay free.
set lane_entry(regions) {}
set owners [dict create]
for {set lane 0} {$lane < $pins(lanes)} {incr lane} {
    set prefix "g_lane\[$lane\].g_used.u_lane"
    set gate [$block findInst "$prefix.u_l0_gate.u_cell"]
    set tag [$block findInst "$prefix.hit_entered\$_DFF_PN0_"]
    if {$gate eq "NULL" || $tag eq "NULL"} {
        error "Lane entry: no L0 gate or hit tag in lane $lane"
    }
    set registers [list $gate $tag]
    for {set bit 0} {$bit < $pins(lane_width)} {incr bit} {
        set register [$block findInst "$prefix.l0_sample\[$bit\]\$_DFF_PN0_"]
        if {$register eq "NULL"} { error "Lane entry: no L0 register $bit in lane $lane" }
        lappend registers $register
    }

    # Threshold registers
    # Left free, they sit between the compare and the read-back mux, and both
    # sides of every threshold bit cross the lane. In the fence only the first
    # read-back mux level crosses.
    for {set depth 0} {$depth < 4} {incr depth} {
        for {set bit 0} {$bit < 8} {incr bit} {
            set name "$prefix.u_constants.g_depth\[$depth\].threshold_field\[$bit\]"
            set register [$block findInst "$name\$_DFF_PN0_"]
            if {$register eq "NULL"} { set register [$block findInst "$name\$_DFF_PN1_"] }
            if {$register eq "NULL"} { error "Lane entry: no threshold register $depth.$bit in lane $lane" }
            lappend registers $register
        }
    }

    set lane_cells($lane) [lane_entry_cone [list [$gate findITerm GATE] [$tag findITerm D]]]
    foreach name [dict keys $lane_cells($lane)] { dict lappend owners $name $lane }
    foreach register $registers { dict set lane_cells($lane) [$register getName] $register }
}

# One fence a lane, on the rows of its pin slot from the core's west edge
for {set lane 0} {$lane < $pins(lanes)} {incr lane} {
    if {$lane < $pins(lanes) / 2} {
        set top [expr {$die_height - $margin_y - $lane * $slot}]
    } else {
        set top [expr {$middle_bottom - ($lane - $pins(lanes) / 2) * $slot}]
    }
    set first_row [expr {int(ceil(([ord::microns_to_dbu [expr {$top - $slot}]] - [$core yMin]) / double($row_height)))}]
    set last_row [expr {int(floor(([ord::microns_to_dbu $top] - [$core yMin]) / double($row_height)))}]
    set x_min [$core xMin]
    set x_max [expr {$x_min + $lane_entry(sites) * $site_width}]
    set y_min [expr {[$core yMin] + $first_row * $row_height}]
    set y_max [expr {[$core yMin] + $last_row * $row_height}]

    set name "lane_entry_$lane"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set count 0
    dict for {cell inst} $lane_cells($lane) {
        if {[dict exists $owners $cell] && [llength [dict get $owners $cell]] > 1} continue
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr count
    }
    set fence_area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
    puts [format "Lane entry %d: %d cells, %.0f um2, fence %.1f x %.1f um at y %.1f, %.0f%% full" $lane $count \
        [expr {$area / [ord::microns_to_dbu 1.0] ** 2}] [ord::dbu_to_microns [expr {$x_max - $x_min}]] \
        [ord::dbu_to_microns [expr {$y_max - $y_min}]] [ord::dbu_to_microns $y_min] [expr {100.0 * $area / $fence_area}]]
    lappend lane_entry(regions) $region
}
