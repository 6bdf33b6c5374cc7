# Tiles' clock pins against the top's registers, on the routed top
#
# The tree builder balances each tile's clock pin against the tile's own insertion delay, which its timing
# view gives (min_clock_tree_path and max_clock_tree_path), and the tree stage puts one buffer of
# cts(tile_delay_cell) on each tile's clock pin. On the routed top, the top's trunk and leaf wires came out up
# to 0.3 ns later than their estimate on placement, and the tile's branch not, so the tiles clocked their
# registers early (release 1.1: pairs across a tile's edge up to 0.461 ns apart, against the clock spread
# bound of 0.3 ns). This step runs in the ECO, on the extracted wires. A pair into a tile is worst where the
# top's latest launching register meets the tile's earliest register, and a pair out of it where the tile's
# latest register meets the top's earliest capturing one; both are equal when the tile's registers (its clock
# pin's arrival plus its insertion delay at the pin's slew) sit midway between the latest top register that
# launches into that tile and the earliest that captures from it. The metal fill that follows adds more to
# the top's late branches than to the tiles' clock pins, which cts(tile_fill_lag) allows for. Buffers go
# ahead of the tile's clock buffer one at a time, at most cts(tile_chain_limit); each new one and the tree
# stage's buffer take the pair of sizes among cts(tile_chain_cells) that comes nearest the aim. The ECO's
# setup and hold repair then follow on the changed clocks.
# The tile's insertion delay at the slow corner for a clock slew at its pin: max_clock_tree_path of the clock
# port in the tile's timing view, interpolated in the slew.
proc tile_insertion {lib_file clock slew} {
    set handle [open $lib_file r]
    set text [read $handle]
    close $handle
    set index {}
    set values {}
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "tile clocks: no pin $clock in $lib_file"
    }
    set pin_text [string range $text $start end]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $pin_text \
            -> template values]} {
        error "tile clocks: no max_clock_tree_path on $clock in $lib_file"
    }
    set template_start [string first "lu_table_template($template)" $text]
    if {$template_start < 0 || ![regexp {^[^\}]*index_1\("([^"]+)"\)} [string range $text $template_start end] -> index]} {
        error "tile clocks: no index of template $template in $lib_file"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "tile clocks: table of $clock in $lib_file has [llength $index] slews and [llength $values] values"
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $index [expr {$i + 1}]]} {
            break
        }
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Clock arrivals at the top's registers on paths into a tile (launch) or out of it (capture)
proc crossing_arrivals {pins direction} {
    if {$direction eq "launch"} {
        set ends [get_fanin -to $pins -startpoints_only -flat]
    } else {
        set ends [get_fanout -from $pins -endpoints_only -flat]
    }
    set names {}
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] && ![string match *lgcp* [get_property $cell ref_name]] &&
                [string first / [get_full_name $cell]] < 0} {
            lappend names [get_full_name $cell]
        }
    }
    set arrivals {}
    foreach name [lsort -unique $names] {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"] {
            if {"clk_tp" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    if {![llength $arrivals]} {
        error "tile clocks: no top register on paths $direction [llength $pins] tile pins"
    }
    return $arrivals
}

# The tiles' registers: clock pin plus insertion, both at the slow corner
proc tile_registers_arrival {tile} {
    global tile_lib
    set pin [get_pins u_tile_$tile/clk_tp]
    set arrival [get_property $pin arrival_max_rise]
    set insertion [tile_insertion $tile_lib clk_tp [get_property $pin slew_max_rise]]
    return [list [expr {$arrival + $insertion}] $arrival $insertion]
}

proc pin_driver {pin} {
    get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

proc set_cell {cell master} {
    if {[get_property [get_cells $cell] ref_name] ne $master} {
        replace_cell [get_cells $cell] [get_lib_cells */$master]
    }
}

set tile_chain_buffers {}
for {set tile 0} {$tile < $tiles(count)} {incr tile} {
    set launch [crossing_arrivals [get_pins u_tile_$tile/* -filter "direction == input"] launch]
    set capture [crossing_arrivals [get_pins u_tile_$tile/* -filter "direction == output"] capture]
    set latest_launch [tcl::mathfunc::max {*}$launch]
    set earliest_capture [tcl::mathfunc::min {*}$capture]
    set aim [expr {($latest_launch + $earliest_capture) / 2.0 + $cts(tile_fill_lag)}]
    lassign [tile_registers_arrival $tile] registers pin insertion
    set start $registers
    set first [pin_driver [get_pins u_tile_$tile/clk_tp]]
    set chain {}
    while {[llength $chain] < $cts(tile_chain_limit) && $registers < $aim - $cts(tile_chain_tolerance)} {
        set head [expr {[llength $chain] ? [lindex $chain end] : $first}]
        set location [[[ord::get_db_block] findInst $head] getLocation]
        insert_buffer -buffer_cell [lindex $cts(tile_chain_cells) 0] -load_pins [get_pins $head/A] \
            -location [lmap value $location { ord::dbu_to_microns $value }] \
            -buffer_name tile_clock_chain_$tile -net_name tile_clock_chain_$tile
        set buffer [pin_driver [get_pins $head/A]]
        lappend chain $buffer
        set best {}
        foreach first_cell $cts(tile_chain_cells) {
            set_cell $first $first_cell
            foreach cell $cts(tile_chain_cells) {
                set_cell $buffer $cell
                set registers [lindex [tile_registers_arrival $tile] 0]
                if {![llength $best] || abs($registers - $aim) < abs([lindex $best 2] - $aim)} {
                    set best [list $first_cell $cell $registers]
                }
            }
        }
        set_cell $first [lindex $best 0]
        set_cell $buffer [lindex $best 1]
        lassign [tile_registers_arrival $tile] registers pin insertion
        puts [format "Tile clocks: u_tile_%d gets %s (%s), its first buffer %s, registers at %.3f ns" \
            $tile $buffer [lindex $best 1] [lindex $best 0] $registers]
    }
    lappend tile_chain_buffers {*}$chain
    puts [format "Tile clocks: u_tile_%d: latest launching top register %.3f ns, earliest capturing %.3f ns, aim %.3f ns;\
 %d more buffer(s), clock pin at %.3f ns, insertion %.3f ns, registers from %.3f to %.3f ns" \
        $tile $latest_launch $earliest_capture $aim [llength $chain] $pin $insertion $start $registers]
}
