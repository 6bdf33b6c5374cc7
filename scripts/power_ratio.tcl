# Power of one workload from a netlist and the testbench's activity

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    foreach path [lmap entry $::env($name) {lindex [split $entry =] end}] {
        if {![file readable $path]} {
            puts "FAIL: $name: $path is missing"
            exit 1
        }
    }
    return $::env($name)
}

proc optional {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set liberty_files [required POWER_LIBERTY]
set netlists [required POWER_NETLISTS]
set constraints [required POWER_SDC]
set activity [required POWER_SAIF]
set report [optional POWER_REPORT power.rpt]
set top [optional POWER_TOP tpg_top]
set scope [optional POWER_SCOPE tpg_tb/dut]
set parasitics [optional POWER_SPEF ""]

# Design
foreach file $liberty_files {
    read_liberty $file
}
foreach file $netlists {
    read_verilog $file
}
link_design $top
foreach file $constraints {
    read_sdc $file
}

# Wires
# Without extracted parasitics every net gets a fixed capacitance per sink.
if {$parasitics ne ""} {
    foreach entry [required POWER_SPEF] {
        lassign [split $entry =] path file
        if {$file eq ""} {
            read_spef $path
        } else {
            read_spef -path $path $file
        }
    }
    report_parasitic_annotation
} else {
    set wire_per_sink [expr {[optional POWER_WIRE_PER_SINK_FF 2.1] * 1e-3}]
    set estimate_library [file dirname $report]/wire_estimate.lib
    set out [open $estimate_library w]
    puts $out "library (wire_estimate) {"
    puts $out "  delay_model : table_lookup ;"
    puts $out "  time_unit : \"1ns\" ;"
    puts $out "  voltage_unit : \"1V\" ;"
    puts $out "  nom_voltage : 1.2 ;"
    foreach threshold {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
        puts $out "  $threshold : 50 ;"
    }
    foreach threshold {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
        puts $out "  $threshold : 20 ;"
    }
    foreach threshold {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
        puts $out "  $threshold : 80 ;"
    }
    puts $out "  capacitive_load_unit (1, pf) ;"
    puts $out "  pulling_resistance_unit : \"1kohm\" ;"
    puts $out "  wire_load (\"per_sink\") {"
    puts $out "    capacitance : $wire_per_sink ;"
    puts $out "    resistance : 0.0 ;"
    puts $out "    slope : 1.0 ;"
    puts $out "    fanout_length (1, 1.0) ;"
    puts $out "  }"
    puts $out "  cell (wire_estimate_only) {"
    puts $out "    area : 0 ;"
    puts $out "  }"
    puts $out "}"
    close $out
    read_liberty $estimate_library
    set_wire_load_mode top
    set_wire_load_model -name per_sink -library wire_estimate
}
set_propagated_clock [all_clocks]

# Activity
read_saif -scope $scope $activity

# Report
report_power -digits 5 > $report

# Power of every cell, for the breakdown by unit and kind
set instances [optional POWER_INSTANCES ""]
if {$instances ne ""} {
    set out [open $instances w]
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            continue
        }
        set master [get_property $cell ref_name]
        if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
            continue
        }
        puts $out "[get_full_name $cell]\t$master\t[join [sta::instance_power $cell [sta::cmd_scene]] \t]"
    }
    close $out
}
report_activity_annotation >> $report
set in [open $report]
puts [read $in]
close $in
