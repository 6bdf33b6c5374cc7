# Gates on the input ports' nets
# From global route on, every gate of a net that reaches an input port has a diode beside it (groute.tcl). A
# later repair that resizes such a gate, into a delay cell for hold say, can legalize it far from its diode:
# on the release 1.1 layout two link input gates stood 240 um from their diodes, at antenna ratios of 168.5
# and 198.6 against the 150 that port nets are held to. So these gates are held while repairs run from global
# route on; hold is then mended behind them.
proc port_nets {{skip_ports {}}} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || [$bterm getName] in $skip_ports} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

proc port_gates {net} {
    global antenna
    set gates {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $antenna(diode)} {
            lappend gates [$iterm getInst]
        }
    }
    return $gates
}

proc port_load_cells {{skip_ports {}}} {
    set names {}
    foreach net [port_nets $skip_ports] {
        foreach inst [port_gates $net] {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "port loads: no gate found on the input ports' nets"
    }
    return [get_cells [lmap name [lsort -unique $names] { string map {[ \\[ ] \\]} $name }]]
}

proc hold_port_loads {} {
    set cells [port_load_cells]
    set_dont_touch $cells
    puts "Port loads held: [llength $cells]"
    return $cells
}

# Room for the port diodes
# Up to global route each port gate keeps free sites beside it, as wide as a diode, through every
# legalization, and its diode then goes into them. The sites are on the gate's right, or on its left where
# its row ends within a diode's width. Before the tree the clock ports still drive the registers themselves,
# so they are left out there.
proc diode_width {} {
    global antenna
    return [[[ord::get_db] findMaster $antenna(diode)] getWidth]
}

proc row_spans {} {
    set spans {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

proc diode_side {inst spans} {
    set box [$inst getBBox]
    if {[dict exists $spans [$box yMin]]} {
        foreach span [dict get $spans [$box yMin]] {
            lassign $span west east
            if {$west <= [$box xMin] && [$box xMax] <= $east && [$box xMax] + [diode_width] > $east} {
                return left
            }
        }
    }
    return right
}

proc pad_port_loads {{skip_ports {}}} {
    set cells [port_load_cells $skip_ports]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set sites [expr {int(ceil(double([diode_width]) / [$site getWidth]))}]
    set spans [row_spans]
    set sides {right {} left {}}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        dict lappend sides [diode_side $inst $spans] $cell
    }
    foreach side {right left} {
        if {[llength [dict get $sides $side]]} {
            set_placement_padding -instances [dict get $sides $side] -$side $sites
        }
    }
    puts "Port loads padded: [llength [dict get $sides right]] on the right, [llength [dict get $sides left]]\
        on the left, $sites sites"
    return $cells
}

# Port gates and their diodes
# From the diodes' insertion to the end of each stage these cells are locked, because repair and
# legalization move kept input buffers towards their ports (11.5 um away from a diode at global route).
proc lock_port_diodes {} {
    set locked {}
    foreach net [port_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    puts "Port gates and diodes locked: [llength $locked]"
    return $locked
}

proc unlock_port_diodes {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Distance from each port gate to the nearest diode on its net, outline to outline
proc check_port_diodes {} {
    global antenna
    set largest 0.0
    set farthest none
    set gates 0
    foreach net [port_nets] {
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $antenna(diode)} {
                lappend diodes [[$iterm getInst] getBBox]
            }
        }
        foreach gate [port_gates $net] {
            set box [$gate getBBox]
            set nearest Inf
            foreach diode $diodes {
                set dx [expr {max(0, [$diode xMin] - [$box xMax], [$box xMin] - [$diode xMax])}]
                set dy [expr {max(0, [$diode yMin] - [$box yMax], [$box yMin] - [$diode yMax])}]
                set nearest [expr {min($nearest, hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron])}]
            }
            if {$nearest > $largest || $farthest eq "none"} {
                set largest $nearest
                set farthest [$gate getName]
            }
            incr gates
        }
    }
    puts [format "Port diodes: %d gates, largest distance to a diode %.2f um (%s)" $gates $largest $farthest]
    if {$largest > $antenna(port_diode_distance)} {
        error [format "port diodes: %s stands %.2f um from its diode, over %.2f um" $farthest $largest \
            $antenna(port_diode_distance)]
    }
}
