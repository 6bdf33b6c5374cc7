# Clock arrival at every sink across the hierarchy, sourced by the flat timing session

set clock [setting FLAT_CLOCK clk_tp]
set bound [setting FLAT_SKEW_BOUND]

# An arrival is taken midway between the early and the late one, so that the derates cancel.
proc middle_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc level_of {instance} {
    set owner [lindex [split $instance /] 0]
    if {$owner in $::blocks} {
        return $owner
    }
    if {$instance in $::memory_names} {
        return SRAM
    }
    return top
}

proc instance_of {pin} {
    set name [get_full_name $pin]
    string range $name 0 [string last / $name]-1
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

set memory_names [lmap cell $memories { get_full_name $cell }]

# Sinks by level
set arrival [dict create]
set by_level [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [instance_of $pin]
    set time [middle_arrival $pin]
    dict set arrival $instance $time
    dict lappend by_level [level_of $instance] $time
}

# Where the clock enters each tile
set entry [dict create]
foreach instance $blocks {
    set loads [get_pins -quiet -of_objects [get_nets $instance/$clock] -filter "direction == input"]
    if {![llength $loads]} {
        missing "no cell inside $instance on its $clock net"
    }
    dict set entry $instance [tcl::mathfunc::min {*}[lmap pin $loads { middle_arrival $pin }]]
}

set spread [open $reports/clock_spread.txt w]
puts $spread "clock spread of $clock, mode $mode, corner $corner"
puts $spread "arrival in ns from the clock port, midway between early and late"
puts $spread ""
puts $spread [format "%-10s %6s %7s %7s %7s %7s %9s" level sinks min max mean spread "in block"]
foreach level [concat top SRAM $blocks] {
    if {![dict exists $by_level $level]} {
        missing "no $clock sink in $level"
    }
    lassign [statistics [dict get $by_level $level]] count least most mean
    set inside ""
    if {[dict exists $entry $level]} {
        set inside [format %.3f [expr {$mean - [dict get $entry $level]}]]
    }
    puts $spread [format "%-10s %6d %7.3f %7.3f %7.3f %7.3f %9s" $level $count $least $most $mean \
        [expr {$most - $least}] $inside]
}

# Register pairs that exchange data across a tile's edge
# Each endpoint behind a tile's data pins is taken with its worst setup path, and its skew is the
# capture register's arrival less the launch register's.
set boundary [block_pins {sum_* cfg_rdata* in_* cfg_write cfg_read cfg_select cfg_addr* cfg_wdata*}]
set pairs [dict create]
set worst [dict create]
foreach end [find_timing_paths -path_delay max -through $boundary -group_path_count 1000000 -endpoint_path_count 1] {
    set from [instance_of [get_property $end startpoint]]
    set to [instance_of [get_property $end endpoint_clock_pin]]
    if {![dict exists $arrival $from] || ![dict exists $arrival $to]} continue
    set direction "[expr {[level_of $from] in $blocks ? {tile} : {top}}] to [expr {[level_of $to] in $blocks ? {tile} : {top}}]"
    set skew [expr {[dict get $arrival $to] - [dict get $arrival $from]}]
    dict lappend pairs $direction $skew
    if {![dict exists $worst $direction] || abs($skew) > abs([lindex [dict get $worst $direction] 0])} {
        dict set worst $direction [list $skew $from $to]
    }
}

puts $spread ""
puts $spread "skew of register pairs across the tiles' edges, capture less launch, bound $bound ns"
puts $spread [format "%-12s %6s %7s %7s %7s" direction pairs min max mean]
set largest 0.0
foreach direction {{top to tile} {tile to top}} {
    if {![dict exists $pairs $direction]} {
        missing "no register pair $direction"
    }
    lassign [statistics [dict get $pairs $direction]] count least most mean
    puts $spread [format "%-12s %6d %7.3f %7.3f %7.3f" $direction $count $least $most $mean]
    set largest [tcl::mathfunc::max $largest [expr {abs($least)}] [expr {abs($most)}]]
}
foreach direction [dict keys $worst] {
    lassign [dict get $worst $direction] skew from to
    puts $spread [format "largest %s: %.3f ns, %s -> %s" $direction $skew $from $to]
}

set spread_failed [expr {$largest > $bound}]
puts $spread ""
puts $spread [format "clock spread: %s, largest pair skew %.3f ns against %.3f ns" \
    [expr {$spread_failed ? "FAIL" : "PASS"}] $largest $bound]
close $spread

set channel [open $reports/clock_spread.txt]
puts [read $channel]
close $channel
