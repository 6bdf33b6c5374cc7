# Floorplan and scan targets on a placed level, for CI
set level $::env(CHECK_LEVEL)
set failures 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# A miss that signoff/pending lists under this key is printed and not counted
proc verdict_listed {ok item detail key} {
    set listed 0
    if {[file exists signoff/pending]} {
        set file [open signoff/pending]
        foreach line [split [read $file] "\n"] {
            if {[lindex [split [string trim $line]] 0] eq $key} {
                set listed 1
            }
        }
        close $file
    }
    if {$ok || !$listed} {
        verdict $ok $item $detail
    } else {
        puts "LISTED $item: $detail (signoff/pending $key)"
    }
}

proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# Targets of the specification
set target(utilization,top) 0.62
set target(utilization,tile) 0.70
set target(tile_channel) 25.0
set target(pair_channel) {40.0 80.0}
set target(max_die_area) 7.0e6
# About 1.5 times as wide as tall, taken as within 5%
set target(aspect) {1.425 1.575}
set target(signal_top,top) Metal5
set target(signal_top,tile) Metal4
set target(supply_layers,top) {TopMetal1 TopMetal2}
set target(supply_layer,tile) Metal5
set target(wide_line) 5.0
set target(wide_run) 50.0

# Flow settings of the level
if {$level eq "top"} {
    source flow/top/settings.tcl
} else {
    foreach {name default} {TILE_NETLIST build/synth/tpg_tile/tpg_tile.v TILE_SDC "" TILE_BUILD build/tile} {
        if {![info exists ::env($name)]} {
            set ::env($name) $default
        }
    }
    source flow/tile/settings.tcl
}

read_lef $tech_lef
read_lef $cell_lef
if {$level eq "top"} {
    read_lef $sram_lef
    read_lef $tile_lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
}
set block [ord::get_db_block]

# Settings against the targets
verdict [expr {$floorplan(utilization) >= $target(utilization,$level)}] settings/utilization \
    "outline sized for [expr {100 * $floorplan(utilization)}]% of final area, floor [expr {100 * $target(utilization,$level)}]%"
set signal_top [lindex [split $routing(signal_layers) -] 1]
verdict [expr {$signal_top eq $target(signal_top,$level)}] settings/signal_layers \
    "signals on $routing(signal_layers), top layer allowed $target(signal_top,$level)"
if {$level eq "top"} {
    verdict [expr {$routing(supply_layers) eq $target(supply_layers,top)}] settings/supply_layers "grid on $routing(supply_layers)"
    verdict [expr {$tiles(channel) <= $target(tile_channel)}] settings/tile_channel "$tiles(channel) um between tiles"
    verdict [expr {$grid(topmetal2_width) <= $target(wide_line)}] settings/topmetal2_width \
        "TopMetal2 straps $grid(topmetal2_width) um wide"
}

# Outline and utilization
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set die_area [expr {([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set cell_area 0.0
set sram_area 0.0
set tile_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] eq "tpg_tile"} {
            set tile_area [expr {$tile_area + [area_of $master]}]
        } else {
            set sram_area [expr {$sram_area + [area_of $master]}]
        }
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
set utilization [expr {($cell_area + $sram_area) / ($core_area - $tile_area)}]
set clock_buffers [llength [lsearch -all -glob [lmap inst $cells {$inst getName}] clkbuf*]]
if {$clock_buffers} {
    set floor $target(utilization,$level)
    set stage "after the clock tree"
} else {
    set floor [expr {$target(utilization,$level) / (1.0 + $floorplan(growth))}]
    set stage "before the clock tree, which with repair adds [expr {100 * $floorplan(growth)}]%"
}
set scope [expr {$level eq "top" ? "of the core outside the tiles" : "of the core"}]
verdict [expr {$utilization >= $floor}] utilization \
    [format "%.1f%% %s, floor %.1f%% %s" [expr {100 * $utilization}] $scope [expr {100 * $floor}] $stage]
if {$level eq "top"} {
    set aspect [expr {([lindex $die 2] - [lindex $die 0]) / ([lindex $die 3] - [lindex $die 1])}]
    verdict [expr {$die_area <= $target(max_die_area)}] die_area [format "%.3f mm2, aspect %.2f" [expr {$die_area / 1e6}] $aspect]
    verdict_listed [expr {$aspect >= [lindex $target(aspect) 0] && $aspect <= [lindex $target(aspect) 1]}] die_aspect \
        [format "%.2f, target %.3f to %.3f" $aspect {*}$target(aspect)] outline-aspect
}

# Macro orientation and channels
if {$level eq "top"} {
    set srams {}
    set tiles_placed {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "tpg_tile"} {
            lappend tiles_placed [list $inst {*}[box_um [$inst getBBox]]]
        } else {
            lappend srams [list $inst {*}[box_um [$inst getBBox]]]
        }
    }
    set srams [lsort -real -decreasing -index 4 $srams]
    verdict [expr {[llength $srams] == 12}] macros/sram_count "[llength $srams] SRAMs"
    foreach {upper lower} $srams {
        lassign $upper upper_inst upper_x0 upper_y0 upper_x1 upper_y1
        lassign $lower lower_inst lower_x0 lower_y0 lower_x1 lower_y1
        set channel [expr {$upper_y0 - $lower_y1}]
        set ok [expr {[$upper_inst getOrient] eq "R0" && [$lower_inst getOrient] eq "MX" && $channel >= [lindex $target(pair_channel) 0] && $channel <= [lindex $target(pair_channel) 1]
            && abs($upper_x0 - [lindex $core 0] - $floorplan(west_strip)) < 1.0 && abs($lower_x0 - [lindex $core 0] - $floorplan(west_strip)) < 1.0}]
        verdict $ok macros/sram_pair [format "%s %s above %s %s, pin rows facing a %.1f um channel, %.1f um from the core's west edge" \
            [$upper_inst getName] [$upper_inst getOrient] [$lower_inst getName] [$lower_inst getOrient] $channel \
            [expr {$upper_x0 - [lindex $core 0]}]]
    }
    set tiles_placed [lsort -real -decreasing -index 4 $tiles_placed]
    set sram_east [lindex [lindex $srams 0] 3]
    set previous_bottom ""
    foreach tile $tiles_placed {
        lassign $tile inst x0 y0 x1 y1
        verdict [expr {[$inst getOrient] eq "R0" && $x0 > $sram_east}] macros/tile \
            [format "%s %s, %.1f um east of the SRAM column" [$inst getName] [$inst getOrient] [expr {$x0 - $sram_east}]]
        if {$previous_bottom ne ""} {
            set channel [expr {$previous_bottom - $y1}]
            verdict [expr {$channel <= $target(tile_channel)}] macros/tile_channel \
                [format "%.1f um above %s" $channel [$inst getName]]
        }
        set previous_bottom $y0
    }
}

# Keep-outs
if {$level eq "top"} {
    set halo [ord::microns_to_dbu [expr {$floorplan(halo) - 0.01}]]
    set intruders {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                lappend intruders "[$inst getName] at [$macro getName]"
            }
        }
        if {[llength $intruders] > 20} {
            break
        }
    }
    verdict [expr {[llength $intruders] == 0}] keepouts/halo \
        "[llength $intruders] cells within $floorplan(halo) um of a macro [lrange $intruders 0 4]"
    set in_channels {}
    foreach upper [lrange $tiles_placed 0 end-1] lower [lrange $tiles_placed 1 end] {
        set x0 [lindex $upper 1]
        set x1 [lindex $upper 3]
        set y1 [lindex $upper 2]
        set y0 [lindex $lower 4]
        foreach inst $cells {
            lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
            if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
                lappend in_channels [$inst getName]
            }
        }
    }
    verdict [expr {[llength $in_channels] == 0}] keepouts/tile_channels "[llength $in_channels] cells between tiles"
}

# Pin sides
if {$level eq "top"} {
    set sides {link_* west stream_* east * south}
} else {
    set sides {clk_tp west in_* west sum_* east cfg_* east scan_in* east scan_out* east}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set distances [list west [expr {$x0 - [lindex $die 0]}] east [expr {[lindex $die 2] - $x1}] \
        south [expr {$y0 - [lindex $die 1]}] north [expr {[lindex $die 3] - $y1}]]
    set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    incr counted
    if {$side ne $expected} {
        lappend misplaced "$name on $side"
    }
}
verdict [expr {[llength $misplaced] == 0 && $counted > 0}] pins/sides \
    "$counted pins checked, [llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"

# Scan chains
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Repair drives long nets through buffers, delay cells and pairs of inverters
proc buffer_like {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [string match sg13g2_inv_* $name]}
}

proc inverting {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    return $output
}

proc source_through_repeaters {net} {
    for {set step 0} {$step < 32} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# A flop whose D comes from a tie cell or from a flop of another clock is a synchronizer's first stage
# Spare flops hold D low until an ECO uses them, so they are none, and neither is the load of a register that
# the sign-off names as a qualified crossing (held while the other side samples it).
set qualified_sources [expr {[info exists ::env(CHECK_QUALIFIED)] ? $::env(CHECK_QUALIFIED) : {}}]

proc qualified_source {name} {
    global qualified_sources
    set name [string map {\\ {}} $name]
    foreach source $qualified_sources {
        if {[string match "$source*" $name]} {
            return 1
        }
    }
    return 0
}

proc first_stage_of_synchronizer {flop} {
    if {[string match spare_* [$flop getName]]} {
        return 0
    }
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    set driver [source_through_repeaters $data]
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return 1
    }
    if {[$source findITerm CLK] ne "NULL" && [$source findITerm D] ne "NULL"} {
        if {[qualified_source [$source getName]]} {
            return 0
        }
        return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$flop findITerm CLK] getNet]]}]
    }
    return 0
}

proc clock_root {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Next element of a chain: the scan data pins reached through repeaters without inversion, and the end port
proc chain_step {net end_port} {
    set frontier [list [list $net 0]]
    set found {}
    set reached_end 0
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set next {}
        foreach item $frontier {
            lassign $item candidate parity
            foreach bterm [$candidate getBTerms] {
                if {[$bterm getName] eq $end_port && !$parity} {
                    set reached_end 1
                }
            }
            foreach iterm [net_loads $candidate] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD" && !$parity} {
                    lappend found $inst
                } elseif {[buffer_like $inst]} {
                    set output [repeater_output $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$parity ^ [inverting $inst]}]]
                    }
                }
            }
        }
        set frontier $next
    }
    list $reached_end $found
}

set scan_flops {}
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
if {$level eq "top"} {
    set chains $scan(chains)
} else {
    set chains {}
    for {set index 0} {$index < [llength $scan(chains)]} {incr index} {
        lappend chains $index [lindex $scan(chains) $index]
    }
}
set on_chains 0
dict for {index clock} $chains {
    set in_port "$scan(in_port)\[$index\]"
    set out_port "$scan(out_port)\[$index\]"
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set problem ""
    set seen {}
    while {$problem eq ""} {
        lassign [chain_step $net $out_port] reached_end candidates
        set found {}
        foreach inst $candidates {
            if {![dict exists $seen [$inst getName]]} {
                lappend found $inst
            }
        }
        if {$reached_end && [llength $found] == 0} {
            break
        }
        if {[llength $found] != 1} {
            set problem "[llength $found] scan inputs after $length flops"
            break
        }
        set flop [lindex $found 0]
        dict set seen [$flop getName] 1
        incr length
        set flop_clock [clock_root [[$flop findITerm CLK] getNet]]
        if {$flop_clock ne $clock} {
            set problem "[$flop getName] on clock '$flop_clock'"
            break
        }
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "[$flop getName] drives nothing"
        }
    }
    if {$problem eq "" && $length > 0 && [first_stage_of_synchronizer $flop]} {
        set problem "ends on [$flop getName], a synchronizer's first stage"
    }
    incr on_chains $length
    verdict [expr {$problem eq "" && $length > 0}] scan/chain_$index "$length flops on $clock $problem"
}
verdict [expr {$on_chains == [llength $scan_flops]}] scan/coverage "$on_chains of [llength $scan_flops] scan flops on the chains"

if {$level eq "top"} {
    for {set t 0} {$t < $tiles(count)} {incr t} {
        set tile [$block findInst u_tile_$t]
        for {set c 0} {$c < $scan(tile_chains)} {incr c} {
            set index [expr {$scan(tile_chains) * $t + $c}]
            set reached 0
            set net [[$block findBTerm "$scan(in_port)\[$index\]"] getNet]
            set frontier [list $net]
            for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
                set next {}
                foreach candidate $frontier {
                    foreach iterm [net_loads $candidate] {
                        set inst [$iterm getInst]
                        if {$inst eq $tile && [[$iterm getMTerm] getName] eq "$scan(in_port)\[$c\]"} {
                            set reached 1
                        } elseif {[buffer_like $inst] && ![inverting $inst]} {
                            lappend next [[repeater_output $inst] getNet]
                        }
                    }
                }
                set frontier $next
            }
            set output [[$tile findITerm "$scan(out_port)\[$c\]"] getNet]
            set out_port "$scan(out_port)\[$index\]"
            set delivered [expr {$output ne "NULL" && [lindex [chain_step $output $out_port] 0]}]
            verdict [expr {$reached && $delivered}] scan/tile_chain_$index "u_tile_$t chain $c between the scan ports of bit $index"
        }
    }
}

# Supply layers
set layers_used {}
set topmetal2_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            dict incr layers_used $layer
            if {$layer eq "TopMetal2"} {
                lappend topmetal2_boxes [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
                    [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
            }
        }
    }
}
if {$level eq "top"} {
    set missing {}
    foreach layer $target(supply_layers,top) {
        if {![dict exists $layers_used $layer]} {
            lappend missing $layer
        }
    }
    verdict [expr {[llength $missing] == 0}] supply/layers "grid wires on [dict keys $layers_used], missing: $missing"

    # Wide TopMetal2 lines running side by side keep the kit's wide-line spacing
    set close {}
    foreach a $topmetal2_boxes {
        lassign $a ax0 ay0 ax1 ay1
        set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
        foreach b $topmetal2_boxes {
            if {$a eq $b} {
                continue
            }
            lassign $b bx0 by0 bx1 by1
            set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
            if {max($a_width, $b_width) <= $target(wide_line)} {
                continue
            }
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            set run [expr {max(min($ax1, $bx1) - max($ax0, $bx0), min($ay1, $by1) - max($ay0, $by0))}]
            set gap [expr {max($gap_x, $gap_y)}]
            if {$gap > 0 && $gap < $target(wide_line) && $run > $target(wide_run)} {
                lappend close $a
            }
        }
    }
    verdict [expr {[llength $close] == 0}] supply/topmetal2_spacing \
        "[llength $topmetal2_boxes] TopMetal2 wires, [llength $close] wide ones closer than $target(wide_line) um over $target(wide_run) um"
} else {
    verdict [dict exists $layers_used $target(supply_layer,tile)] supply/layers \
        "grid wires on [dict keys $layers_used], pins expected on $target(supply_layer,tile)"
}

if {$failures} {
    puts "check_floorplan $level: $failures failed"
    exit 1
}
puts "check_floorplan $level: all passed"
