# Stand-alone SDC of one mode, from the level's session with every corner and the mode's constraints read

set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC_OUT)
set sources $::env(HANDOFF_MODE_SDC)

write_sdc -digits 6 $output.written

# The writer names the slow library on each driver while several corners are loaded, and a
# session with the fast library alone then refuses the file. The driver is left to the
# library that a session reads, as in the constraints.
set channel [open $output.written]
set text [read $channel]
close $channel
file delete $output.written
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

set channel [open $output w]
puts $channel "# $design, mode $mode, for timing with the routed netlist and its parasitics"
puts $channel "# Written after the clock tree from [join $sources {, }]."
puts $channel "# Port delays count from the clock arrival at the reference pin of each clock."
# The numbers are in the kit's units, stated for a reader whose libraries use others
puts $channel "set_units -time ns -capacitance pF"
puts $channel $text
close $channel

# Reference pins against the mean register arrival of their clock at each corner
set references {}
foreach line [split $text \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}
set report [open $reports/handoff_sdc_$mode.txt w]
puts $report [format "%-8s %-6s %10s %10s %10s  %s" clock corner mean reference offset pin]
dict for {clock pin} $references {
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable arrivals {report_arrival -scene $corner -digits 6 [get_pins $pin]}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
            error "no rising arrival of $clock at $pin in corner $corner"
        }
        set arrival [expr {($early + $late) / 2}]
        puts $report [format "%-8s %-6s %10.4f %10.4f %+10.4f  %s" $clock $corner $mean $arrival [expr {$arrival - $mean}] $pin]
    }
}
close $report
