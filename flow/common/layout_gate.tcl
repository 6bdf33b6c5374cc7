# Layout gate, after the final timing of either level
set gate_block [ord::get_db_block]
set gate_faults {}

# Placement
if {[catch {check_placement -verbose -report_file $reports/gate_placement.rpt} message]} {
    lappend gate_faults "illegal placement: $message, see $reports/gate_placement.rpt"
}

# Macros inside the die, apart
set die [$gate_block getDieArea]
set macros {}
foreach inst [$gate_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend gate_faults "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend gate_faults "macro $name lies outside the die"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend gate_faults "macro $name overlaps macro [$other getName]"
        }
    }
    lappend macros $inst
}

# Supply pins on supply nets
set supply_pins 0
foreach inst [$gate_block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend gate_faults "supply pin $pin is not connected"
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            lappend gate_faults "supply pin $pin is on the signal net [$net getName]"
        }
    }
}

# Routed signal nets
set routed_nets 0
foreach net [$gate_block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend gate_faults "net [$net getName] is not routed"
    } else {
        incr routed_nets
    }
}

# Slack waivers in the pending list
set slack_waived 0
set pending [open signoff/pending]
foreach row [split [read $pending] "\n"] {
    set key [lindex [split [string trim $row]] 0]
    if {$key eq "" || [string match "#*" $key]} {
        continue
    }
    lassign [split $key :] name check
    if {$check eq "slack" && [string match $name $design]} {
        puts "Layout gate: slack waived by the pending row: [string trim $row]"
        set slack_waived 1
    }
}
close $pending

# Slack in every scene
set worst_setup 1e30
set worst_hold 1e30
set scenes {}
foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    lappend scenes $scene_name
    set setup [sta::worst_slack -max -scene $scene_name]
    set hold [sta::worst_slack -min -scene $scene_name]
    puts [format "Layout gate: scene %s setup %.3f ns hold %.3f ns" $scene_name $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    foreach {kind slack} [list setup $setup hold $hold] {
        if {$slack < 0 && !$slack_waived} {
            lappend gate_faults [format "negative %s slack %.3f ns in scene %s" $kind $slack $scene_name]
        }
    }
}
if {![llength $scenes]} {
    lappend gate_faults "no scene is timed"
}

# Verdict
foreach fault $gate_faults {
    puts "Layout gate FAIL: $fault"
}
if {[llength $gate_faults]} {
    error "Layout gate: $design has [llength $gate_faults] faults"
}
puts [format "Layout gate: %s passed: placement legal, %d macros, %d supply pins connected, %d signal nets routed, worst setup %.3f ns and hold %.3f ns over scenes %s" \
    $design [llength $macros] $supply_pins $routed_nets $worst_setup $worst_hold [join $scenes {, }]]
