set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan(twins)]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets seen through buffers, back to their source or on to their one load
proc through_buffers {net direction} {
    for {set step 0} {$step < 16} {incr step} {
        set next NULL
        if {$direction eq "back"} {
            set driver [net_driver $net]
            if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
                set next [[[$driver getInst] findITerm A] getNet]
            }
        } else {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] == 1 && [string match sg13g2_buf* [[[lindex $loads 0] getMaster] getName]]} {
                set next [[[lindex $loads 0] findITerm X] getNet]
            }
        }
        if {$next eq "NULL"} {
            return $net
        }
        set net $next
    }
    return $net
}

# Clock of each flop
# The clock pin is traced back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    global clock_port_of_net
    set start [$net getName]
    if {[info exists clock_port_of_net($start)]} {
        return $clock_port_of_net($start)
    }
    set port ""
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$inst findITerm A]
        }
        if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
            break
        }
        set net [$clock_input getNet]
    }
    set clock_port_of_net($start) $port
    return $port
}

# Synchronizer first stages
# A flop whose D comes straight from a tie cell or from a flop of the other clock must not end a chain.
proc first_stage_of_synchronizer {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    set driver [net_driver [through_buffers $data back]]
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $source_master]} {
        return 1
    }
    if {[$source findITerm CLK] ne "NULL" && [$source findITerm D] ne "NULL"} {
        return [expr {[clock_port [[$source findITerm CLK] getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]}]
    }
    return 0
}

# Order by location
# Each chain climbs its strip on the western half and comes back down on the eastern half, so both of its
# ends lie on the south edge next to the scan ports.
proc serpentine {insts band} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -real -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set ordered {}
    foreach side {west east} part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] {
        set rows {}
        foreach item $part {
            dict lappend rows [expr {int([lindex $item 2] / $band)}] $item
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$side eq "east"} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $rows $key]]
            if {$turn % 2} {
                set row [lreverse $row]
            }
            foreach item $row {
                lappend ordered [lindex $item 0]
            }
            incr turn
        }
    }
    return $ordered
}

proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
        if {![first_stage_of_synchronizer [lindex $flops $k]]} {
            break
        }
    }
    if {$k < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
    set previous [port_net "$::scan(in_port)\[$index\]"]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$flop getName]"]
        }
        set previous [$output getNet]
    }
    set out_port [$block findBTerm "$::scan(out_port)\[$index\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && $old_net ne $previous} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    puts "Scan stitch: chain $index, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    return $flops
}

# Top chains
# Each clock's flops are cut into strips across the die, west to east, one strip a chain.
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict lappend flops_by_clock [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}
set clocks [lsort -unique [dict values $scan(chains)]]
foreach clock [dict keys $flops_by_clock] {
    if {$clock ni $clocks} {
        error "[llength [dict get $flops_by_clock $clock]] scan flops on clock '$clock', which has no chain"
    }
}
file mkdir [file dirname $scan(chain_file)]
set listing [open $scan(chain_file) w]
foreach clock $clocks {
    set chains {}
    dict for {index chain_clock} $scan(chains) {
        if {$chain_clock eq $clock} {
            lappend chains $index
        }
    }
    set located {}
    foreach inst [dict get $flops_by_clock $clock] {
        lappend located [list $inst [lindex [$inst getLocation] 0]]
    }
    set located [lsort -integer -index 1 $located]
    set count [llength $chains]
    set total [llength $located]
    for {set k 0} {$k < $count} {incr k} {
        set strip {}
        foreach item [lrange $located [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]] {
            lappend strip [lindex $item 0]
        }
        set index [lindex $chains $k]
        set order [stitch_chain $index [serpentine $strip [expr {100 * $dbu}]]]
        puts $listing "chain $index $clock [llength $order]"
        foreach inst $order {
            puts $listing "  [$inst getName]"
        }
    }
}
close $listing

# Tile chains
# Chain c of tile t runs between the top's scan ports of bit 4t+c, perhaps through port buffers.
for {set t 0} {$t < $tiles(count)} {incr t} {
    set tile [$block findInst u_tile_$t]
    for {set c 0} {$c < $scan(tile_chains)} {incr c} {
        set k [expr {$scan(tile_chains) * $t + $c}]
        set tile_in [$tile findITerm "scan_in\[$c\]"]
        if {[$tile_in getNet] eq "NULL" || [through_buffers [$tile_in getNet] back] ne [port_net "scan_in\[$k\]"]} {
            $tile_in disconnect
            $tile_in connect [port_net "scan_in\[$k\]"]
        }
        set tile_out [$tile findITerm "scan_out\[$c\]"]
        if {[$tile_out getNet] eq "NULL" || [through_buffers [$tile_out getNet] forward] ne [port_net "scan_out\[$k\]"]} {
            error "u_tile_$t scan_out\[$c\] does not drive scan_out\[$k\]"
        }
    }
}
