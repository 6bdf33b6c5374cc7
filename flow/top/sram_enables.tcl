# SRAM enables beside their pins
# The write enable comes from every link's slot and drop decision and is the top's tightest path. Its last
# gate also takes the memory test collar's enable, and placed freely it went halfway to the collar, about
# 500 um from the pin, which put a long wire and a slow slew on the SRAM's setup (record "Release 1.5"). The
# gate that drives each memory enable is therefore put in the channel row next to the read data registers,
# under its pin, and held there while the rest is placed.
set enables_held 0
foreach memory [$block getInsts] {
    if {[[$memory getMaster] getName] ne $sram_cell} {
        continue
    }
    set sram_box [$memory getBBox]
    set pins_down [expr {[$memory getOrient] eq "R0"}]
    set first [register_row $sram_box $pins_down [$sram_box xMin] [$sram_box xMax]]
    set first_box [$first getBBox]
    set row NULL
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box xMin] > [$sram_box xMin] || [$box xMax] < [$sram_box xMax]} {
            continue
        }
        if {($pins_down && [$box yMax] == [$first_box yMin]) || (!$pins_down && [$box yMin] == [$first_box yMax])} {
            set row $candidate
        }
    }
    if {$row eq "NULL"} {
        error "no second row beside the pins of [$memory getName]"
    }
    set row_box [$row getBBox]
    set drivers {}
    foreach pin {A_MEN B_MEN} {
        set iterm [$memory findITerm $pin]
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
            error "no cell drives $pin of [$memory getName]"
        }
        lappend drivers [list $driver [[$iterm getBBox] xCenter]]
    }
    set next_free [$row_box xMin]
    foreach item [lsort -integer -index 1 $drivers] {
        lassign $item driver pin_x
        set width [[$driver getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_dbu) * $site_dbu}]
        if {$x < $next_free} {
            set x $next_free
        }
        $driver setOrient [$row getOrient]
        $driver setLocation $x [$row_box yMin]
        $driver setPlacementStatus FIRM
        set next_free [expr {$x + $width}]
        incr enables_held
    }
}
puts "SRAM enable drivers held beside their pins: $enables_held"
