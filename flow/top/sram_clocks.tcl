# Each SRAM's clock pins move onto a buffer of their own, since a long wire on a trunk net broke the pins'
# slew limit at sign-off. The buffer's input tries the nets up the tree from B_CLK's leaf, one buffer at a
# time, that have room under the fanout limit, and stays on the first where the pins arrive cts(sram_early)
# ahead of the SRAM's read data registers, or else on the one where they arrive first. The buffer stands
# beside that net's driver. The pins hang on clk_tp ahead of every clock gate, so climbing never passes a gate.
proc net_driver_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Leaf buffers that drive nothing once the pins have left
proc remove_idle_buffers {net} {
    global idle_buffers
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [net_driver_buffer $net]
        if {$driver eq "NULL"} {
            return
        }
        set input [[$driver findITerm A] getNet]
        puts "SRAM clock: [$driver getName] drives nothing and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr idle_buffers
        set net $input
    }
}

estimate_parasitics -placement
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        lappend srams $inst
    }
}
set moved 0
set idle_buffers 0
foreach inst $srams {
    set sram_name [$inst getName]
    set start [get_property [get_pins $sram_name/B_CLK] arrival_max_rise]
    set registers [get_cells -of_objects [get_fanout -from [get_pins $sram_name/B_DOUT*] -endpoints_only -flat]]
    set registers_arrival $start
    foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
        set registers_arrival [expr {min($registers_arrival, [get_property $pin arrival_max_rise])}]
    }
    set goal [expr {$registers_arrival - $cts(sram_early)}]

    # Nets up the tree with room
    set candidates {}
    set net [[$inst findITerm B_CLK] getNet]
    for {set level 0} {$level < 8} {incr level} {
        set driver [net_driver_buffer $net]
        if {$driver eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getITerms]] < $cts(cluster_size) + 1} {
            lappend candidates $net
        }
    }
    if {![llength $candidates]} {
        puts "SRAM clock: $sram_name stays on its leaf nets"
        continue
    }

    # Own buffer, tried on each net
    set leaves {}
    foreach clock_pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $clock_pin]
        lappend leaves [$iterm getNet]
        $iterm disconnect
        $iterm connect [lindex $candidates 0]
    }
    insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins $sram_name/?_CLK] -buffer_name sram_clock \
        -net_name sram_clock
    set buffer [net_driver_buffer [[$inst findITerm B_CLK] getNet]]
    set buffer_input [$buffer findITerm A]
    set best NULL
    foreach net $candidates {
        $buffer_input disconnect
        $buffer_input connect $net
        $buffer setLocation {*}[[net_driver_buffer $net] getLocation]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $sram_name/B_CLK] arrival_max_rise]
        if {$best eq "NULL" || $arrival < $best_arrival} {
            set best $net
            set best_arrival $arrival
        }
        if {$arrival <= $goal} {
            break
        }
    }
    $buffer_input disconnect
    $buffer_input connect $best
    $buffer setLocation {*}[[net_driver_buffer $best] getLocation]
    foreach leaf [lsort -unique $leaves] {
        remove_idle_buffers $leaf
    }
    incr moved
    puts [format "SRAM clock: %s from %.3f ns to a buffer on the net %s at %.3f ns, read data registers at %.3f ns" \
        $sram_name $start [$best getName] $best_arrival $registers_arrival]
}
estimate_parasitics -placement
puts "SRAM clocks moved up the tree: $moved, leaf buffers removed: $idle_buffers"
