# Read-back of one level's hand-off views as a chip team loads them, one mode and corner a session

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hand-off check: $name is not set"
    }
    return $::env($name)
}

set design [setting HANDOFF_DESIGN]
set lefs [setting HANDOFF_LEF]
set liberty [setting HANDOFF_LIBERTY]
set netlist [setting HANDOFF_NETLIST]
set spef [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set reports [setting HANDOFF_REPORTS]
file mkdir $reports

# Verdict
set summary [open $reports/check.txt w]
set faults 0

proc say {text} {
    puts $::summary $text
    puts $text
}

proc fault {text} {
    incr ::faults
    say "FAIL $text"
}

proc finish {} {
    say "handoff check: [expr {$::faults ? {FAIL} : {PASS}}]"
    close $::summary
    exit [expr {$::faults ? 1 : 0}]
}

proc plural {count word} {
    return "$count $word[expr {$count == 1 ? {} : {s}}]"
}

proc listed {items {count 5}} {
    set shown [join [lrange $items 0 [expr {$count - 1}]] "; "]
    if {[llength $items] > $count} {
        append shown "; and [expr {[llength $items] - $count}] more"
    }
    return $shown
}

say "hand-off check of $design"
foreach {label value} [list netlist $netlist parasitics $spef constraints $sdc liberty $liberty lef $lefs] {
    say "  $label: $value"
}

# Files
foreach file [concat $lefs $liberty [list $netlist $spef $sdc]] {
    if {![file isfile $file] || [file size $file] == 0} {
        fault "missing file: $file"
    }
}
if {$faults} finish

# Design
foreach file $lefs {
    read_lef $file
}
foreach file $liberty {
    read_liberty $file
}
read_verilog $netlist
if {[catch {link_design $design} message]} {
    fault "unresolved: $design does not link ($message), the session log names the instance"
    finish
}

set untimed {}
set instances 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr instances
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        lappend untimed "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $untimed]} {
    fault "unresolved: [plural [llength $untimed] instance] without a Liberty cell, [listed $untimed]"
} else {
    say "linked: $instances instances, each with a LEF and a Liberty cell"
}

# Constraints as plain SDC
# The file runs first in an interpreter that knows only SDC's commands and the list command,
# so that a helper procedure, a variable or a sourced file stops it. Each object query must
# find something: ports, pins and cells in the linked design, clocks among those the file creates.
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_hierarchy_separator
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
    set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
    set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
    set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
    set_wire_load_model set_wire_load_selection_group
}
set sdc_queries {
    all_clocks all_inputs all_outputs all_registers current_instance get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports
}
set sdc_clocks {}
set sdc_line 0
set not_sdc {}
set unmatched {}

proc sdc_command {command args} {
    if {$command in {create_clock create_generated_clock}} {
        set index [lsearch -exact $args -name]
        if {$index >= 0} {
            lappend ::sdc_clocks [lindex $args $index+1]
        } else {
            lappend ::sdc_clocks [get_full_name [lindex $args end 0]]
        }
    }
    return ""
}

proc sdc_query {command args} {
    if {$command eq "get_clocks"} {
        set found {}
        foreach pattern [lindex $args end] {
            lappend found {*}[lsearch -all -inline -glob $::sdc_clocks $pattern]
        }
    } elseif {$command eq "all_clocks"} {
        set found $::sdc_clocks
    } elseif {[string match get_* $command]} {
        set found [$command -quiet {*}$args]
    } else {
        set found [$command {*}$args]
    }
    if {![llength $found]} {
        lappend ::unmatched "line $::sdc_line: $command $args"
    }
    return $found
}

set sandbox [interp create]
foreach command [interp eval $sandbox {info commands}] {
    if {$command ne "list"} {
        interp hide $sandbox $command
    }
}
foreach command $sdc_commands {
    interp alias $sandbox $command {} sdc_command $command
}
foreach command $sdc_queries {
    interp alias $sandbox $command {} sdc_query $command
}

set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq ""} {
        if {[regexp {^\s*(#|$)} $line]} continue
        set sdc_line $number
    }
    append command $line \n
    if {![info complete $command]} continue
    if {[catch {interp eval $sandbox $command} message]} {
        lappend not_sdc "line $sdc_line: $message"
    }
    set command ""
}
if {$command ne ""} {
    lappend not_sdc "line $sdc_line: command not complete at the end of the file"
}
interp delete $sandbox

if {[llength $not_sdc]} {
    fault "not SDC: [plural [llength $not_sdc] command], [listed $not_sdc]"
}
if {[llength $unmatched]} {
    fault "unmatched: [plural [llength $unmatched] {object lookup}] finding nothing, [listed $unmatched]"
}
if {![llength $not_sdc] && ![llength $unmatched]} {
    say "constraints: plain SDC with clocks [join $sdc_clocks {, }], every object query matched"
}

# Parasitics
# A driver without parasitics is accepted only where its net has no load, such as the
# SRAMs' unused port A read data.
if {[catch {read_spef $spef} message]} {
    fault "parasitics not read: $message"
    finish
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
set unloaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net {}
    }
    if {![llength $net]} {
        lappend loaded $name
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
              [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
if {[llength $loaded]} {
    fault "unannotated: [plural [llength $loaded] {loaded net}] without parasitics, driven from [listed $loaded]"
} else {
    say "parasitics: every loaded net annotated; $unloaded drivers without parasitics have no load"
}

# Timing, once the file is known to be plain SDC
if {[llength $not_sdc] || [llength $unmatched]} finish
if {[catch {read_sdc $sdc} message]} {
    fault "constraints not read: $message"
    finish
}
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
say [format "setup WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
say [format "hold WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
foreach {delay wns} [list max $setup_wns min $hold_wns] {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
        say "worst [expr {$delay eq {max} ? {setup} : {hold}}] path: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
if {$setup_wns < 0} {
    fault [format "setup slack %.3f ns" $setup_wns]
}
if {$hold_wns < 0} {
    fault [format "hold slack %.3f ns" $hold_wns]
}
finish
