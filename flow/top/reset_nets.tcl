# Reset trees
# Each region's reset leaves its bypass multiplexer and spreads through buffers alone.
proc reset_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {u_reset_sync_tp.g_copy*.u_bypass} [$inst getName]]} {
            lappend drivers $inst
        }
    }
    return $drivers
}

proc reset_tree {kind} {
    set buffers {}
    set nets {}
    set drivers [reset_drivers]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        lappend nets [get_nets -of_objects [get_pins "[$driver getName]/X"]]
        foreach iterm [[[$driver findITerm X] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend drivers $inst
            }
        }
    }
    return [expr {$kind eq "buffers" ? $buffers : $nets}]
}

# One buffer for the loads in each square of the given side, at their mean place
proc reset_bins {driver side name} {
    set side_dbu [ord::microns_to_dbu $side]
    set bins [dict create]
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        dict lappend bins "[expr {$x / $side_dbu}] [expr {$y / $side_dbu}]" \
            [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    if {[dict size $bins] < 2} {
        return
    }
    dict for {bin loads} $bins {
        set pins {}
        set x 0
        set y 0
        foreach load $loads {
            lappend pins [lindex $load 0]
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set count [llength $loads]
        insert_buffer -buffer_cell $::reset(buffer) -load_pins [get_pins $pins] \
            -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
            -buffer_name $name -net_name ${name}_net
    }
}
