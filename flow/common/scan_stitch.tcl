# Chains by location, after global placement. Each chain takes a band of its
# clock's flops parallel to the edge of the scan ports, and runs out along the
# near half of the band and back along the far half, so that both of its ends
# stay near the ports.

set block [ord::get_db_block]

# Clock port behind a register's clock pin, through clock gates and buffers
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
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

# Distance u from the edge of the scan ports and place v along it
proc scan_axes {edge die x y} {
    switch $edge {
        west  { list [expr {$x - [$die xMin]}] $y }
        east  { list [expr {[$die xMax] - $x}] $y }
        south { list [expr {$y - [$die yMin]}] $x }
        north { list [expr {[$die yMax] - $y}] $x }
    }
}

# Flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict lappend flops_by_clock [scan_clock_root [$inst findITerm CLK]] $inst
}

# Edge of the scan ports
set die [$block getDieArea]
set first_port [[$block findBTerm "$scan(in_port)\[0\]"] getBBox]
set distances [list \
    west [expr {[$first_port xMin] - [$die xMin]}] east [expr {[$die xMax] - [$first_port xMax]}] \
    south [expr {[$first_port yMin] - [$die yMin]}] north [expr {[$die yMax] - [$first_port yMax]}]]
set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]

if {[info exists scan(chain_file)]} {
    file mkdir [file dirname $scan(chain_file)]
    set listing [open $scan(chain_file) w]
}

foreach clock [lsort -unique $scan(chains)] {
    if {![dict exists $flops_by_clock $clock]} {
        error "Scan stitch: no scan flops on clock $clock"
    }

    # Chains of this clock in the order of their ports along the edge
    set chains {}
    for {set chain 0} {$chain < [llength $scan(chains)]} {incr chain} {
        if {[lindex $scan(chains) $chain] ne $clock} continue
        set box [[$block findBTerm "$scan(in_port)\[$chain\]"] getBBox]
        set port_v [lindex [scan_axes $edge $die [$box xMin] [$box yMin]] 1]
        lappend chains [list $chain $port_v]
    }
    set chains [lsort -real -index 1 $chains]

    # Flops sorted along the edge, then cut into one band a chain
    set placed {}
    foreach inst [dict get $flops_by_clock $clock] {
        set box [$inst getBBox]
        lassign [scan_axes $edge $die [$box xCenter] [$box yCenter]] u v
        lappend placed [list $inst $u $v]
    }
    set placed [lsort -real -index 2 $placed]
    set count [llength $placed]
    set bands [llength $chains]

    for {set band 0} {$band < $bands} {incr band} {
        lassign [lindex $chains $band] chain port_v
        set members [lrange $placed [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]

        # Out along the half nearer the port, back along the other half
        set half [expr {[llength $members] / 2}]
        set low [lrange $members 0 [expr {$half - 1}]]
        set high [lrange $members $half end]
        set low_v [lindex $low end 2]
        if {$low_v ne "" && $port_v > $low_v} {
            set order [concat [lsort -real -index 1 $high] [lsort -real -decreasing -index 1 $low]]
        } else {
            set order [concat [lsort -real -index 1 $low] [lsort -real -decreasing -index 1 $high]]
        }
        set order [lmap entry $order { lindex $entry 0 }]

        # No chain ends on the first stage of a synchronizer
        set last [expr {[llength $order] - 1}]
        for {set k $last} {$k >= 0} {incr k -1} {
            set name [[lindex $order $k] getName]
            set avoided 0
            foreach pattern $scan(avoid_last) { if {[string match $pattern $name]} { set avoided 1 } }
            if {!$avoided} break
        }
        if {$k < 0} { error "Scan stitch: chain $chain has only synchronizer first stages" }
        if {$k != $last} {
            set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        }

        # Wire the chain
        set in_port [$block findBTerm "$scan(in_port)\[$chain\]"]
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in_port getName]]
            $in_port connect $previous
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                $output connect $previous
            }
        }

        # Scan out from the last flop, dropping whatever tied the port before
        set out_port [$block findBTerm "$scan(out_port)\[$chain\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            if {[llength [$old_net getBTerms]] == 0} {
                set loads 0
                foreach iterm [$old_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
                if {$loads == 0} {
                    foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                    odb::dbNet_destroy $old_net
                }
            }
        }
        $out_port connect $previous

        puts "Scan stitch: chain $chain on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
        if {[info exists listing]} {
            puts $listing "chain $chain $clock [llength $order]"
            foreach inst $order { puts $listing "  [$inst getName]" }
        }
    }
}

if {[info exists listing]} { close $listing }
