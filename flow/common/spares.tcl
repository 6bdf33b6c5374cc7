# Spare cell groups, placed after global placement and before the scan chains
#
# The level sets, before sourcing this file:
#   spare(pitch)      diamond grid pitch in um, also the anchor radius
#   spare(boxes)      {name x1 y1 x2 y2} placement boxes in um that the grid serves
#   spare(far)        radius in um for cells in spare(far_boxes)
#   spare(far_boxes)  {x1 y1 x2 y2} boxes in um whose cells get no anchor (pair channels)
#   spare(regions)    {name x1 y1 x2 y2} boxes in um, the first that holds an anchor names it,
#                     else its placement box
#   spare(clocks)     {clock_port region ...}: a group whose nearest functional flop is on
#                     that clock takes the region's name
#   spare(reset)      {clock_port net ...}: reset net by clock, where tracing would not find it
#   spare(halo)       keep-out in um around macros
#   spare(report)     file of the inserted cells

set spare(mix) {
    inv0 sg13g2_inv_1  inv1 sg13g2_inv_1
    buf0 sg13g2_buf_4  buf1 sg13g2_buf_4
    nand0 sg13g2_nand2_1  nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1  nor1 sg13g2_nor2_1
    aoi sg13g2_a21oi_1  oai sg13g2_o21ai_1
    xor sg13g2_xor2_1  mux sg13g2_mux2_1
    dly sg13g2_dlygate4sd3_1
    ff sg13g2_sdfrbp_1
    dio0 sg13g2_antennanp  dio1 sg13g2_antennanp
}
set spare(tie_cell) sg13g2_tielo
set spare(tie_pin) L_LO
set spare(tie_loads) 8
set spare(flop) ff

proc spare_is_physical {master} {
    set name [$master getName]
    expr {[$master getType] ne "CORE" || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]}
}

# Functional standard cells as {x y inst} in um
proc spare_functional_cells {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells {}
    foreach inst [$block getInsts] {
        if {[spare_is_physical [$inst getMaster]] || [string match spare_* [$inst getName]]} continue
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend cells [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $inst]
    }
    return $cells
}

proc spare_in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

# Clock port of a clock pin, through buffers, inverters and clock gates
proc spare_clock_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} { set input [$gate findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Root of a reset net, back through buffers
proc spare_reset_root {net} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return $net }
        set gate [$driver getInst]
        if {![string match sg13g2_buf_* [[$gate getMaster] getName]]} { return $net }
        set net [[$gate findITerm A] getNet]
    }
    return $net
}

proc spare_insert {} {
    global spare scan
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set pitch $spare(pitch)

    # Anchors: points of one diamond grid near each placement box, clamped into it
    # Clamping a point into a box brings it no farther from any cell of the box,
    # so the box stays covered wherever the grid's diamonds reach it.
    set cells [spare_functional_cells $block]
    set near {}
    set far {}
    set outside 0
    set placement_boxes [lmap box $spare(boxes) { lrange $box 1 4 }]
    foreach cell $cells {
        lassign $cell x y
        if {[spare_in_boxes $x $y $spare(far_boxes)]} {
            lappend far $cell
        } elseif {[spare_in_boxes $x $y $placement_boxes]} {
            lappend near $cell
        } else {
            incr outside
        }
    }
    puts "Spares: $outside cells lie outside the boxes after global placement and are left to the legalizer"
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set anchors {}
    foreach box $spare(boxes) {
        lassign $box name bx1 by1 bx2 by2
        if {$bx2 <= $bx1 || $by2 <= $by1} continue
        for {set j [expr {int(floor(($by1 - $pitch - $y0) / $pitch))}]} {$y0 + $j * $pitch < $by2 + $pitch} {incr j} {
            for {set i [expr {int(floor(($bx1 - $pitch - $x0) / $pitch))}]} {$x0 + $i * $pitch < $bx2 + $pitch} {incr i} {
                if {($i + $j) % 2} continue
                set px [expr {$x0 + $i * $pitch}]
                set py [expr {$y0 + $j * $pitch}]
                set dx [expr {max($bx1 - $px, 0.0, $px - $bx2)}]
                set dy [expr {max($by1 - $py, 0.0, $py - $by2)}]
                if {$dx + $dy >= $pitch} continue
                set px [expr {min(max($px, $bx1), $bx2)}]
                set py [expr {min(max($py, $by1), $by2)}]
                set served 0
                foreach cell $cells {
                    lassign $cell x y
                    if {abs($x - $px) + abs($y - $py) <= $pitch} {
                        set served 1
                        break
                    }
                }
                if {$served} { lappend anchors [list $px $py $name] }
            }
        }
    }
    set far_uncovered $far
    foreach anchor $anchors {
        set far_uncovered [spare_uncovered $far_uncovered $anchor $spare(far)]
    }

    # A channel cell still out of reach gets a group in its channel, at the cell nearest the channel's middle
    while {[llength $far_uncovered]} {
        set best ""
        set best_offset 1e30
        foreach cell $far_uncovered {
            lassign $cell x y
            foreach box $spare(far_boxes) {
                lassign $box fx1 fy1 fx2 fy2
                if {$x >= $fx1 && $x <= $fx2 && abs($x - ($fx1 + $fx2) / 2.0) < $best_offset} {
                    set best_offset [expr {abs($x - ($fx1 + $fx2) / 2.0)}]
                    set best $cell
                }
            }
        }
        lappend anchors [list {*}[lrange $best 0 1] channel]
        set far_uncovered [spare_uncovered $far_uncovered [lindex $anchors end] $spare(far)]
    }
    puts "Spares: [llength $anchors] anchors on a grid of $pitch um"

    # Clock, reset and scan enable nets of each domain
    set flops {}
    set roots [dict create]
    foreach cell $cells {
        set inst [lindex $cell 2]
        set clock_pin [$inst findITerm CLK]
        set reset_pin [$inst findITerm RESET_B]
        if {$clock_pin eq "NULL" || [[$inst getMaster] isSequential] == 0} continue
        set port [spare_clock_port $clock_pin]
        if {$port eq ""} continue
        set enable_pin [$inst findITerm SCE]
        set enable NULL
        if {$enable_pin ne "NULL"} { set enable [$enable_pin getNet] }
        lappend flops [list {*}[lrange $cell 0 1] $port $enable]
        if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
            dict incr roots [list $port [[spare_reset_root [$reset_pin getNet]] getName]]
        }
    }
    set clock_net [dict create]
    set reset_net [dict create]
    foreach port [lsort -unique [lmap flop $flops { lindex $flop 2 }]] {
        dict set clock_net $port [[$block findBTerm $port] getNet]
        set best ""
        set count 0
        dict for {key loads} $roots {
            if {[lindex $key 0] eq $port && $loads > $count} {
                set best [lindex $key 1]
                set count $loads
            }
        }
        if {[dict exists $spare(reset) $port] && [dict get $spare(reset) $port] ne ""} {
            set best [dict get $spare(reset) $port]
        }
        dict set reset_net $port [$block findNet $best]
        puts "Spares: flops on $port take reset net $best ($count functional flops trace to it)"
    }
    set enable_net [[$block findBTerm $scan(enable_port)] getNet]

    # Groups
    spare_block_setup $block
    set tie_master [$db findMaster $spare(tie_cell)]
    set report [open $spare(report) w]
    puts $report "# spare cells inserted by flow/common/spares.tcl: name cell x_um y_um region group"
    set group 0
    set cell_count 0
    set area 0.0
    foreach anchor $anchors {
        lassign $anchor ax ay region
        foreach box $spare(regions) {
            lassign $box name bx1 by1 bx2 by2
            if {$ax >= $bx1 && $ax <= $bx2 && $ay >= $by1 && $ay <= $by2} {
                set region $name
                break
            }
        }

        # The flop's domain is that of the nearest functional flop
        # and its scan enable that of the nearest scan flop, since the port's own net can be held
        set nearest ""
        set nearest_distance 1e30
        set local_enable $enable_net
        set enable_distance 1e30
        foreach flop $flops {
            lassign $flop fx fy port enable
            set distance [expr {abs($fx - $ax) + abs($fy - $ay)}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $port
            }
            if {$enable ne "NULL" && $distance < $enable_distance} {
                set enable_distance $distance
                set local_enable $enable
            }
        }
        if {[dict exists $spare(clocks) $nearest]} {
            set region [dict get $spare(clocks) $nearest]
        }

        set prefix [format "spare_%s_%02d" $region $group]
        set place [spare_block_place $ax $ay]
        set tied {}
        set members {}
        foreach {label cell} $spare(mix) {
            set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$label]
            lappend members $inst
            puts $report "${prefix}_$label $cell $ax $ay $region $group"
            incr cell_count
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
            if {$label eq $spare(flop)} {
                [$inst findITerm CLK] connect [dict get $clock_net $nearest]
                [$inst findITerm RESET_B] connect [dict get $reset_net $nearest]
                [$inst findITerm SCE] connect $local_enable
                lappend tied [$inst findITerm D]
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend tied $iterm
                }
            }
        }
        set tie 0
        for {set first 0} {$first < [llength $tied]} {incr first $spare(tie_loads)} {
            set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
            lappend members $inst
            puts $report "${prefix}_tie$tie $spare(tie_cell) $ax $ay $region $group"
            incr cell_count
            set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu) / $dbu}]
            set net [odb::dbNet_create $block ${prefix}_low$tie]
            [$inst findITerm $spare(tie_pin)] connect $net
            foreach iterm [lrange $tied $first [expr {$first + $spare(tie_loads) - 1}]] {
                $iterm connect $net
            }
            incr tie
        }
        spare_block_fix $members {*}$place
        incr group
    }
    close $report
    puts [format "Spares: %d groups, %d cells, %.0f um2" $group $cell_count $area]

    # Held through repair; the flops stay free for the clock tree builder
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] && ![string match *_$spare(flop) $name]} {
            lappend held $name
        }
    }
    set_dont_touch [get_cells $held]
    set_dont_touch [get_nets spare_*_low*]
}

# Cells that a new anchor leaves farther than the radius
proc spare_uncovered {cells anchor radius} {
    lassign $anchor ax ay
    set left {}
    foreach cell $cells {
        lassign $cell x y
        if {abs($x - $ax) + abs($y - $ay) > $radius} { lappend left $cell }
    }
    return $left
}

# Each group is a block of four rows, placed legal and fixed before the legalizer runs, so that the
# functional cells move around it; stacked on one point, its cells spread up to 200 um.
proc spare_block_setup {block} {
    global spare spare_rows spare_obstacles spare_site spare_height spare_fences
    set dbu [$block getDbUnitsPerMicron]
    array unset spare_rows
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend spare_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
        set spare_site [[$row getSite] getWidth]
        set spare_height [$box dy]
    }
    set halo [expr {round($spare(halo) * $dbu)}]
    set spare_obstacles {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend spare_obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spare_fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend spare_fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Cells by width into four rows
    set db [ord::get_db]
    set widths {}
    foreach {label cell} $spare(mix) {
        lappend widths [list $label [[$db findMaster $cell] getWidth]]
    }
    for {set tie 0} {$tie < 4} {incr tie} {
        lappend widths [list tie$tie [[$db findMaster $spare(tie_cell)] getWidth]]
    }
    set spare(layout) {}
    set fill {0 0 0 0}
    foreach entry [lsort -integer -decreasing -index 1 $widths] {
        lassign $entry label width
        set row [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
        lappend spare(layout) $label [list $row [lindex $fill $row]]
        lset fill $row [expr {[lindex $fill $row] + $width}]
    }
    set spare(block_width) [tcl::mathfunc::max {*}$fill]
}

proc spare_block_free {x y} {
    global spare spare_rows spare_obstacles spare_height spare_fences
    set x2 [expr {$x + $spare(block_width)}]
    set y2 [expr {$y + 4 * $spare_height}]
    for {set row 0} {$row < 4} {incr row} {
        set row_y [expr {$y + $row * $spare_height}]
        if {![info exists spare_rows($row_y)]} { return 0 }
        set inside 0
        foreach span $spare_rows($row_y) {
            if {$x >= [lindex $span 0] && $x2 <= [lindex $span 1]} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    foreach box $spare_obstacles {
        lassign $box ox1 oy1 ox2 oy2
        if {$x < $ox2 && $ox1 < $x2 && $y < $oy2 && $oy1 < $y2} { return 0 }
    }

    # A block lies wholly inside a fence or wholly outside it
    foreach fence $spare_fences {
        lassign $fence group fx1 fy1 fx2 fy2
        set overlap [expr {$x < $fx2 && $fx1 < $x2 && $y < $fy2 && $fy1 < $y2}]
        set inside [expr {$x >= $fx1 && $x2 <= $fx2 && $y >= $fy1 && $y2 <= $fy2}]
        if {$overlap && !$inside} { return 0 }
    }
    return 1
}

# Nearest free block position to an anchor, searched outward in sites and rows
proc spare_block_place {ax ay} {
    global spare spare_rows spare_site spare_height spare_obstacles
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set row_ys [lsort -integer [array names spare_rows]]
    set base_y [lindex $row_ys 0]
    set center_x [expr {round($ax * $dbu - $spare(block_width) / 2.0)}]
    set center_row [expr {int(round(($ay * $dbu - 2 * $spare_height - $base_y) / double($spare_height)))}]
    set origin_x [lindex $spare_rows($base_y) 0 0]
    set candidates {}
    for {set dr -12} {$dr <= 12} {incr dr} {
        for {set dx -60} {$dx <= 60} {incr dx 2} {
            lappend candidates [list [expr {abs($dr) * $spare_height / double($dbu) + abs($dx)}] $dr $dx]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance dr dx
        set y [expr {$base_y + ($center_row + $dr) * $spare_height}]
        set x [expr {$center_x + $dx * $dbu}]
        set x [expr {$origin_x + (($x - $origin_x) / $spare_site) * $spare_site}]
        if {[spare_block_free $x $y]} {
            lappend spare_obstacles [list $x $y [expr {$x + $spare(block_width)}] [expr {$y + 4 * $spare_height}]]
            return [list $x $y]
        }
    }
    error "Spares: no room for a group within 60 um of $ax $ay"
}

proc spare_block_fix {members x y} {
    global spare spare_rows spare_height spare_fences
    foreach inst $members {
        set label [lindex [split [$inst getName] _] end]
        lassign [dict get $spare(layout) $label] row offset
        set row_y [expr {$y + $row * $spare_height}]
        foreach span $spare_rows($row_y) {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { $inst setOrient [lindex $span 2] }
        }
        $inst setLocation [expr {$x + $offset}] $row_y
        $inst setPlacementStatus FIRM
        foreach fence $spare_fences {
            lassign $fence group fx1 fy1 fx2 fy2
            if {$x >= $fx1 && $x < $fx2 && $y >= $fy1 && $y < $fy2} {
                $group addInst $inst
                break
            }
        }
    }
}
