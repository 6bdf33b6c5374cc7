# Read data registers under their SRAM pins
# The SRAM's clock-to-output leaves little of the period, so each register that B_DOUT feeds is put in the
# first free row of the pair channel, under its pin, and held there while the rest is placed.
set block [ord::get_db_block]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set halo_dbu [ord::microns_to_dbu $floorplan(halo)]

proc register_row {sram_box pins_down x_min x_max} {
    global halo_dbu
    set best NULL
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x_min || [$box xMax] < $x_max} {
            continue
        }
        if {$pins_down} {
            if {[$box yMax] > [$sram_box yMin] - $halo_dbu} {
                continue
            }
            if {$best eq "NULL" || [$box yMax] > [[$best getBBox] yMax]} {
                set best $row
            }
        } else {
            if {[$box yMin] < [$sram_box yMax] + $halo_dbu} {
                continue
            }
            if {$best eq "NULL" || [$box yMin] < [[$best getBBox] yMin]} {
                set best $row
            }
        }
    }
    return $best
}

set held 0
foreach memory [$block getInsts] {
    if {[[$memory getMaster] getName] ne $sram_cell} {
        continue
    }
    set sram_box [$memory getBBox]
    set pins_down [expr {[$memory getOrient] eq "R0"}]
    set row [register_row $sram_box $pins_down [$sram_box xMin] [$sram_box xMax]]
    if {$row eq "NULL"} {
        error "no row beside the pins of [$memory getName]"
    }
    set row_box [$row getBBox]
    set next_free [$row_box xMin]
    set registers {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set output [$memory findITerm "B_DOUT\[$bit\]"]
        foreach load [[$output getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [$flop findITerm SCD] ne "NULL"} {
                lappend registers [list $flop [[$output getBBox] xCenter]]
            }
        }
    }
    foreach item [lsort -integer -index 1 $registers] {
        lassign $item flop pin_x
        set width [[$flop getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_dbu) * $site_dbu}]
        if {$x < $next_free} {
            set x $next_free
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        set next_free [expr {$x + $width}]
        incr held
    }
}
puts "Read data registers held under their SRAM pins: $held"
