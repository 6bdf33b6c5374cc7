# Spare cell groups on a level's final layout
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set failures 0
set fail_lines [dict create]

# Each kind of fault prints its first 20 cases and then a count
proc fail {item detail} {
    dict incr ::fail_lines $item
    incr ::failures
    if {[dict get $::fail_lines $item] <= 20} {
        puts "FAIL $item: $detail"
    }
}

proc stop {item detail} {
    puts "FAIL $item: $detail"
    puts "check_spares $::level: stopped"
    exit 1
}

proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc centre_um {inst} {
    set box [$inst getBBox]
    list [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}] \
        [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
}

proc readable_lines {item path} {
    if {$path eq "" || ![file readable $path]} {
        stop $item "cannot read '$path'"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    return $lines
}

# Limits of the plan
set limit(tie_loads) 8
set limit(distance) 150.0
set limit(channel_distance) 400.0
set group_mix {
    inv0 sg13g2_inv_1  inv1 sg13g2_inv_1
    buf0 sg13g2_buf_4  buf1 sg13g2_buf_4
    nand0 sg13g2_nand2_1  nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1  nor1 sg13g2_nor2_1
    aoi sg13g2_a21oi_1  oai sg13g2_o21ai_1
    xor sg13g2_xor2_1  mux sg13g2_mux2_1
    dly sg13g2_dlygate4sd3_1
    ff sg13g2_sdfrbp_1
    dio0 sg13g2_antennanp  dio1 sg13g2_antennanp
    tie0 sg13g2_tielo  tie1 sg13g2_tielo  tie2 sg13g2_tielo  tie3 sg13g2_tielo
}
set tie_pin L_LO

# Flow settings of the level
if {$level eq "top"} {
    source flow/top/settings.tcl
} elseif {$level eq "tile"} {
    foreach {name default} {TILE_NETLIST build/synth/tpg_tile/tpg_tile.v TILE_SDC "" TILE_BUILD build/tile} {
        if {![info exists ::env($name)]} {
            set ::env($name) $default
        }
    }
    source flow/tile/settings.tcl
} else {
    stop input "CHECK_LEVEL is '$level', not tile or top"
}
set inserted_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$reports/spares_inserted.txt"}]
set chain_file [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : $scan(chain_file)}]

# Layout
set views [list $tech_lef $cell_lef]
if {$level eq "top"} {
    lappend views $sram_lef $tile_lef
}
foreach view $views {
    if {![file readable $view]} {
        stop input "cannot read LEF '$view'"
    }
    if {[catch {read_lef $view} message]} {
        stop input "LEF '$view': $message"
    }
}
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    stop input "cannot read DEF '[expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]'"
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    stop input "DEF '$::env(CHECK_DEF)': $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop input "no design in '$::env(CHECK_DEF)'"
}
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
}

# Insertion report
set labels [dict create {*}$group_mix]
set expected [dict create]
set group_of [dict create]
set group_region [dict create]
set group_members [dict create]
set number 0
foreach line [readable_lines report $inserted_file] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 6 || ![regexp {^(spare_.+)_([a-z]+[0-9]?)$} [lindex $line 0] -> prefix label]
        || ![dict exists $labels $label] || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        stop report "$inserted_file line $number not understood: $line"
    }
    lassign $line name cell x y region group
    dict set expected $name $cell
    dict set group_of $name $prefix
    dict set group_region $prefix $region
    dict lappend group_members $prefix $name
}
if {[dict size $expected] == 0} {
    stop report "$inserted_file lists no spare cells"
}

# Chain file
set chain_of [dict create]
set chain_clock [dict create]
set chain_length [dict create]
set chain ""
set number 0
foreach line [readable_lines chains $chain_file] {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock count]} {
        dict set chain_clock $chain $clock
        dict set chain_length $chain $count
        set position 0
    } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        incr position
        dict set chain_of $name [list $chain $position]
    } else {
        stop chains "$chain_file line $number not understood: $line"
    }
}
dict for {chain count} $chain_length {
    set listed 0
    dict for {name entry} $chain_of {
        if {[lindex $entry 0] == $chain} {
            incr listed
        }
    }
    if {$listed != $count} {
        stop chains "$chain_file chain $chain lists $listed flops, its header $count"
    }
}

# Spares that an ECO uses
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    foreach line [readable_lines used $::env(SPARE_USED)] {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        if {![dict exists $expected $name]} {
            fail used "$name is not a spare of $inserted_file"
            continue
        }
        dict set used $name 1
        puts "used $name [dict get $expected $name]"
    }
}

# Cells of the layout
set spare_insts [dict create]
set functional {}
set srams {}
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        dict set spare_insts $name $inst
        set spare_area [expr {$spare_area + [area_of $master]}]
        continue
    }
    if {[$master isBlock]} {
        if {[$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
            lappend srams $inst
        }
        continue
    }
    set cell [$master getName]
    if {[$master getType] ne "CORE" || [string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
        continue
    }
    lappend functional $inst
}

# Presence and cells
set present [dict create]
dict for {name cell} $expected {
    if {![dict exists $spare_insts $name]} {
        fail spares/missing "$name ($cell) is not in the layout"
        continue
    }
    set actual [[[dict get $spare_insts $name] getMaster] getName]
    if {$actual ne $cell} {
        fail spares/resized "$name is $actual, inserted as $cell"
        continue
    }
    dict set present $name [dict get $spare_insts $name]
}
dict for {name inst} $spare_insts {
    if {![dict exists $expected $name]} {
        fail spares/unlisted "$name ([[$inst getMaster] getName]) is not in $inserted_file"
    }
}

# Groups and their mix
set regions [dict create]
set full_groups {}
set spreads {}
foreach prefix [lsort [dict keys $group_members]] {
    set region [dict get $group_region $prefix]
    set members [dict get $group_members $prefix]
    set mix [dict create]
    set found 0
    set points {}
    foreach name $members {
        if {![dict exists $present $name]} {
            continue
        }
        incr found
        set inst [dict get $present $name]
        dict incr mix [string map {sg13g2_ ""} [[$inst getMaster] getName]]
        lappend points [centre_um $inst]
    }
    dict lappend regions $region $prefix
    set centre ""
    if {[llength $points]} {
        set centre [format "at %.1f %.1f" \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
    if {$found == [llength $members] && $found == [llength $group_mix] / 2} {
        set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
        set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
        set group [list $prefix [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
            [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
        lappend full_groups $group
        lassign $group prefix u0 u1 v0 v1
        set spread [expr {max($u1 - $u0, $v1 - $v0)}]
        lappend spreads [list $prefix $spread]
        append centre [format ", spread %.1f um" $spread]
    }
    puts "group $prefix $region: $found of [llength $members] cells, [join [lsort -stride 2 [dict get $mix]] { }] $centre"
}
dict for {region prefixes} $regions {
    puts "region $region: [llength $prefixes] groups"
}
set widest [lindex [lsort -real -decreasing -index 1 $spreads] 0]
if {[llength $widest]} {
    puts [format "groups: %d full of %d, widest spread %.1f um (%s), the largest distance between two cells of a group" \
        [llength $full_groups] [dict size $group_members] [lindex $widest 1] [lindex $widest 0]]
}

# Tie nets
# A load counts as tied only on a net that a tie cell of its own group drives.
set tie_loads {}
set tie_driver [dict create]
dict for {name inst} $present {
    if {[dict get $expected $name] ne "sg13g2_tielo"} {
        continue
    }
    set output [$inst findITerm $tie_pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
        fail spares/tie "$name drives no net"
        continue
    }
    dict set tie_driver [$net getName] [dict get $group_of $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"} {
            incr loads
        }
    }
    lappend tie_loads [list $name $loads]
    if {$loads > $limit(tie_loads)} {
        fail spares/tie_fanout "$name drives $loads loads on [$net getName], limit $limit(tie_loads)"
    }
}
set tied_inputs 0
dict for {name inst} $present {
    set cell [dict get $expected $name]
    if {$cell eq "sg13g2_tielo" || [dict exists $used $name]} {
        continue
    }
    if {$cell eq "sg13g2_sdfrbp_1"} {
        set inputs [list [$inst findITerm D]]
    } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {INPUT INOUT}} {
                lappend inputs $iterm
            }
        }
    }
    foreach iterm $inputs {
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail spares/tie "$pin is on no net"
        } elseif {![dict exists $tie_driver [$net getName]]} {
            fail spares/tie "$pin is on [$net getName], which no spare tie cell drives"
        } elseif {[dict get $tie_driver [$net getName]] ne [dict get $group_of $name]} {
            fail spares/tie "$pin is on [$net getName], a tie net of [dict get $tie_driver [$net getName]]"
        } else {
            incr tied_inputs
        }
    }
}
set tie_worst [lindex [lsort -integer -decreasing -index 1 $tie_loads] 0]
set histogram [dict create]
foreach entry $tie_loads {
    dict incr histogram [lindex $entry 1]
}
puts "ties: [llength $tie_loads] tie cells, loads per cell [join [lmap {loads count} [lsort -integer -stride 2 $histogram] {format "%d x%d" $loads $count}] {, }], most [lindex $tie_worst 1] on [lindex $tie_worst 0]"

# Tracing back from a pin
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc cell_kind {inst} {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        return buffer
    }
    if {[string match sg13g2_inv_* $cell]} {
        return inverter
    }
    if {[string match sg13g2_*lgcp* $cell]} {
        return gate
    }
    return other
}

# Clock port of a net, through buffers, inverters and clock gates: {port gates} or {"" reason}
proc clock_source {net} {
    if {[dict exists $::clock_cache $net]} {
        return [dict get $::clock_cache $net]
    }
    set start $net
    set gates {}
    set result ""
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            set result [list "" "an unconnected input"]
            break
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set result [list [[lindex $ports 0] getName] $gates]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set result [list "" "undriven net [$net getName]"]
            break
        }
        set inst [$driver getInst]
        switch [cell_kind $inst] {
            buffer - inverter { set net [[$inst findITerm A] getNet] }
            gate {
                lappend gates [$inst getName]
                set net [[$inst findITerm CLK] getNet]
            }
            default {
                set result [list "" "[$inst getName] ([[$inst getMaster] getName])"]
                break
            }
        }
    }
    if {$result eq ""} {
        set result [list "" "no port within 64 cells"]
    }
    dict set ::clock_cache $start $result
    return $result
}

# Root of a net back through buffers and inverters, with a "~" where an odd count of inverters lies between
# Repair drives long reset and scan enable nets through inverter pairs as well as buffers.
proc buffered_root {net} {
    if {[dict exists $::root_cache $net]} {
        return [dict get $::root_cache $net]
    }
    set start $net
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [cell_kind [$driver getInst]] ni {buffer inverter}} {
            break
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            break
        }
        set inverted [expr {$inverted ^ ([cell_kind [$driver getInst]] eq "inverter")}]
        set net $input
    }
    set result [list $net [expr {$inverted ? "~" : ""}][$net getName]]
    dict set ::root_cache $start $result
    return $result
}

# Reset domains: the clock of most functional flops on each reset root
set clock_cache [dict create]
set root_cache [dict create]
set root_clocks [dict create]
foreach inst $functional {
    set reset_pin [$inst findITerm RESET_B]
    set clock_pin [$inst findITerm CLK]
    if {$reset_pin eq "NULL" || $clock_pin eq "NULL" || [$reset_pin getNet] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set port [lindex [clock_source [$clock_pin getNet]] 0]
    if {$port ne ""} {
        dict incr root_clocks [list [lindex [buffered_root [$reset_pin getNet]] 1] $port]
    }
}
set domain_of [dict create]
set domain_count [dict create]
dict for {key count} $root_clocks {
    lassign $key root port
    if {![dict exists $domain_count $root] || $count > [dict get $domain_count $root]} {
        dict set domain_of $root $port
        dict set domain_count $root $count
    }
}

# Spare flops
set flop_text [dict create]
set enable_port $scan(enable_port)
set flops 0
dict for {name inst} $present {
    if {[dict get $expected $name] ne "sg13g2_sdfrbp_1"} {
        continue
    }
    incr flops
    set clock_net [[$inst findITerm CLK] getNet]
    set reset_net [[$inst findITerm RESET_B] getNet]
    set enable_net [[$inst findITerm SCE] getNet]

    set port ""
    if {$clock_net eq "NULL"} {
        fail spares/flop_clock "$name/CLK is unconnected"
        set clock_text "unconnected"
    } else {
        lassign [clock_source $clock_net] port detail
        if {$port eq ""} {
            fail spares/flop_clock "$name/CLK does not trace to a clock port: stops at $detail"
            set clock_text "unresolved"
        } elseif {[llength $detail]} {
            fail spares/flop_clock "$name/CLK is gated by [join $detail {, }] on the way to $port"
            set clock_text "$port gated"
        } else {
            set clock_text "$port ungated"
        }
    }

    set domain ""
    if {$reset_net eq "NULL"} {
        fail spares/flop_reset "$name/RESET_B is unconnected"
        set reset_text "unconnected"
    } else {
        set root [lindex [buffered_root $reset_net] 1]
        if {[dict exists $domain_of $root]} {
            set domain [dict get $domain_of $root]
            set reset_text "$root ($domain domain, [dict get $domain_count $root] functional flops)"
        } else {
            fail spares/flop_reset "$name/RESET_B root $root is the reset of no functional flop"
            set reset_text "$root (no domain)"
        }
    }
    if {$port ne "" && $domain ne "" && $port ne $domain} {
        fail spares/flop_clock "$name is clocked from $port, its reset's domain is $domain"
    }

    if {$enable_net eq "NULL"} {
        fail spares/flop_scan_enable "$name/SCE is unconnected"
        set enable_text "unconnected"
    } else {
        lassign [buffered_root $enable_net] root enable_text
        if {[string index $enable_text 0] eq "~"
            || [lsearch -exact [lmap bterm [$root getBTerms] {$bterm getName}] $enable_port] < 0} {
            fail spares/flop_scan_enable "$name/SCE traces to $enable_text, not the port $enable_port"
        }
    }

    if {![dict exists $chain_of $name]} {
        fail spares/flop_chain "$name is on no chain of $chain_file"
        set chain_text "none"
    } else {
        lassign [dict get $chain_of $name] chain position
        set chain_text "$chain position $position of [dict get $chain_length $chain] ([dict get $chain_clock $chain])"
        if {$port ne "" && [dict get $chain_clock $chain] ne $port} {
            fail spares/flop_chain "$name is clocked from $port on chain $chain of [dict get $chain_clock $chain]"
        }
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            fail spares/flop_chain "$name/SCD is unconnected"
        }
    }
    set use [expr {[dict exists $used $name] ? ", used" : ""}]
    puts "flop $name: clock $clock_text, reset $reset_text, scan enable $enable_text, chain $chain_text$use"
    dict set flop_text $name "clock $port reset [lindex [split $reset_text] 0] chain [lindex $chain_text 0] position [lindex $chain_text 2]"
}

# Spare list for the hand-off
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    set listing [open $::env(SPARE_LIST) w]
    puts $listing "# $level spare cells, written by flow/check_spares.tcl from $::env(CHECK_DEF)"
    puts $listing "# name cell x_um y_um region, then the tie net of each input, or the flop's clock, reset and chain"
    dict for {name inst} $present {
        lassign [centre_um $inst] x y
        set line [format "%s %s %.2f %.2f %s" $name [[$inst getMaster] getName] $x $y [dict get $group_region [dict get $group_of $name]]]
        if {[dict exists $flop_text $name]} {
            append line " " [dict get $flop_text $name]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    append line " [[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
                }
            }
        }
        puts $listing $line
    }
    close $listing
}

# Distance to a full group
# A group's distance is that to its farthest cell, which in the rotated
# coordinates u = x + y and v = x - y is the largest gap to the group's extremes.
# Cells are binned so that only groups that can be nearest to a bin are tried.
set channel ""
if {$level eq "top"} {
    if {[llength $srams] == 0} {
        stop distance "no RM_IHPSG13_2P_256x32_c2_bm_bist macros to find the pair channels"
    }
    set channel [list [tcl::mathfunc::min {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] xMin]}]] \
        [tcl::mathfunc::max {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] xMax]}]]]
}
if {[llength $full_groups] == 0} {
    stop distance "no full group"
}
set bin_size 50.0
set bins [dict create]
foreach inst $functional {
    lassign [centre_um $inst] x y
    set in_channel [expr {$channel ne "" && $x >= [lindex $channel 0] && $x <= [lindex $channel 1]}]
    set key [list $in_channel [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
    dict lappend bins $key [list [expr {$x + $y}] [expr {$x - $y}] $inst]
}
set worst(0) {0.0 "" ""}
set worst(1) {0.0 "" ""}
set counted(0) 0
set counted(1) 0
dict for {key cells} $bins {
    set in_channel [lindex $key 0]
    set bin_us [lmap cell $cells {lindex $cell 0}]
    set bin_vs [lmap cell $cells {lindex $cell 1}]
    set u0 [tcl::mathfunc::min {*}$bin_us]
    set u1 [tcl::mathfunc::max {*}$bin_us]
    set v0 [tcl::mathfunc::min {*}$bin_vs]
    set v1 [tcl::mathfunc::max {*}$bin_vs]
    set bounds {}
    set best_upper 1e30
    foreach group $full_groups {
        lassign $group prefix gu0 gu1 gv0 gv1
        set lower [expr {max($u0 - $gu0, $gu1 - $u1, $v0 - $gv0, $gv1 - $v1)}]
        set upper [expr {max($u1 - $gu0, $gu1 - $u0, $v1 - $gv0, $gv1 - $v0)}]
        lappend bounds [list $group $lower]
        set best_upper [expr {min($best_upper, $upper)}]
    }
    set candidates {}
    foreach bound $bounds {
        if {[lindex $bound 1] <= $best_upper} {
            lappend candidates [lindex $bound 0]
        }
    }
    foreach cell $cells {
        lassign $cell u v inst
        set nearest 1e30
        set nearest_group ""
        foreach group $candidates {
            lassign $group prefix gu0 gu1 gv0 gv1
            set distance [expr {max($u - $gu0, $gu1 - $u, $v - $gv0, $gv1 - $v)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $prefix
            }
        }
        incr counted($in_channel)
        if {$nearest > [lindex $worst($in_channel) 0]} {
            set worst($in_channel) [list $nearest $inst $nearest_group]
        }
    }
}
set distance_text {}
foreach in_channel {0 1} what {"functional cells" "cells in the pair channels"} item {distance channel_distance} {
    if {$in_channel && $channel eq ""} {
        continue
    }
    lassign $worst($in_channel) distance inst prefix
    if {$counted($in_channel) == 0} {
        puts "distance: no $what"
        continue
    }
    lassign [centre_um $inst] x y
    set line [format "%s: %d, worst %.1f um from %s at %.1f %.1f to group %s, limit %.0f um" \
        $what $counted($in_channel) $distance [$inst getName] $x $y $prefix $limit($item)]
    puts "distance $line"
    lappend distance_text [format "%.1f um (limit %.0f)" $distance $limit($item)]
    if {$distance > $limit($item)} {
        fail spares/$item $line
    }
}

# Area and utilization as report_design_area gives them
set design_area [expr {[rsz::design_area] * 1e12}]
set utilization [rsz::utilization]
set available [expr {$design_area / $utilization}]
set without [expr {($design_area - $spare_area) / $available}]
set counts [dict create]
dict for {name inst} $present {
    dict incr counts [string map {sg13g2_ ""} [[$inst getMaster] getName]]
}
puts [format "area: %d spare cells (%s), %.0f um2; cells %.0f um2 of %.0f um2, utilization %.2f%% with the spares, %.2f%% without" \
    [dict size $spare_insts] [join [lsort -stride 2 $counts] { }] $spare_area $design_area $available \
    [expr {100 * $utilization}] [expr {100 * $without}]]

if {$failures} {
    dict for {item count} $fail_lines {
        if {$count > 20} {
            puts "FAIL $item: [expr {$count - 20}] more"
        }
    }
    puts "check_spares $level: $failures failed"
    exit 1
}
puts [format "PASS spares %s: %d groups in %d regions, %d cells, %.0f um2, %d flops, %d inputs tied, most %d loads a tie cell, worst distance %s, utilization %.2f%% (%.2f%% without spares)" \
    $level [dict size $group_members] [dict size $regions] [dict size $present] $spare_area $flops $tied_inputs \
    [lindex $tie_worst 1] [join $distance_text {, }] [expr {100 * $utilization}] [expr {100 * $without}]]
