# Each SRAM clock pin climbs the tree from its leaf net, one buffer at a time, until the net it would hang on
# arrives cts(sram_early) ahead of where it stands and still has room under the fanout limit. The pins
# hang on clk_tp ahead of every clock gate, so climbing never passes a gate.
proc clock_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            return [get_property $pin arrival_max_rise]
        }
    }
    return 0.0
}

proc net_driver_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

estimate_parasitics -placement
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    foreach clock_pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $clock_pin]
        set start [get_property [get_pins "[$inst getName]/$clock_pin"] arrival_max_rise]
        set target [expr {$start - $cts(sram_early)}]
        set net [$iterm getNet]
        set choice NULL
        for {set level 0} {$level < 8} {incr level} {
            set driver [net_driver_buffer $net]
            if {$driver eq "NULL"} {
                break
            }
            set net [[$driver findITerm A] getNet]
            if {[llength [$net getITerms]] < $cts(cluster_size) + 1} {
                set choice $net
                if {[clock_arrival $net] <= $target} {
                    break
                }
            }
        }
        if {$choice eq "NULL"} {
            puts "SRAM clock: [$inst getName]/$clock_pin stays on its leaf net"
            continue
        }
        $iterm disconnect
        $iterm connect $choice
        incr moved
        puts [format "SRAM clock: %s/%s from %.3f ns to the net %s at about %.3f ns" \
            [$inst getName] $clock_pin $start [$choice getName] [clock_arrival $choice]]
    }
}
puts "SRAM clock pins moved up the tree: $moved"
