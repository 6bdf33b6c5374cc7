# Nets and where their pins stand, to find the ones that a repair touches
proc net_pins {} {
    set all {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set entry {}
        foreach iterm [$net getITerms] {
            lappend entry [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
        }
        dict set all [$net getName] [lsort $entry]
    }
    return $all
}

# Touched nets lose their wires, so that the router routes them again; returns their count
proc unroute_touched {before} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name entry} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    return $touched
}
