# Flat timing of the top with its tiles linked as hierarchy, one mode and corner a session

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flat timing: $name is not set"
    }
    return $default
}

proc missing {what} {
    puts "FLAT TIMING FAIL: missing input, $what"
    exit 1
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set design [setting FLAT_DESIGN tpg_top]
set memory [setting FLAT_MEMORY]
set reports [setting FLAT_REPORTS]
file mkdir $reports

# Inputs
# Each block instance is given as INSTANCE=SPEF. Its netlist must define the module, so that the
# instance links as hierarchy and not as a Liberty abstract.
set liberty [setting FLAT_LIBERTY]
set netlists [setting FLAT_NETLISTS]
set top_spef [setting FLAT_SPEF]
set block_spefs [setting FLAT_BLOCK_SPEFS]
set sdc [setting FLAT_SDC]
set added_constraints [setting FLAT_EXTRA none]

foreach file [concat $liberty $netlists [list $top_spef] $sdc] {
    if {![file readable $file]} { missing $file }
}
foreach entry $block_spefs {
    lassign [split $entry =] instance file
    if {![file readable $file]} { missing "$file for $instance" }
}

# Design
foreach file $liberty {
    read_liberty $file
}
foreach file $netlists {
    read_verilog $file
}
link_design $design

set blocks {}
foreach entry $block_spefs {
    set instance [lindex [split $entry =] 0]
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        missing "$instance is not a hierarchical instance of the linked design"
    }
    lappend blocks $instance
}

# Parasitics
read_spef $top_spef
foreach entry $block_spefs {
    lassign [split $entry =] instance file
    read_spef -path $instance $file
}

# A driver without parasitics is accepted only where its net has no load, such as the
# SRAMs' unused port A read data.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded_unannotated {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded_unannotated $name
    }
}
if {[llength $loaded_unannotated]} {
    missing "[llength $loaded_unannotated] loaded nets without parasitics, first [lindex $loaded_unannotated 0]"
}

# Constraints
# Port delays count from the mean register arrival once the tree is built, now over the tiles'
# registers as well.
set ::clock_tree_built 1
foreach file $sdc {
    read_sdc $file
}
set_propagated_clock [all_clocks]
if {$added_constraints ne "none"} {
    source $added_constraints
}

# Register and macro sets
set memories [get_cells -hierarchical -filter "ref_name == $memory"]
set tile_registers {}
set top_registers {}
foreach cell [all_registers -edge_triggered -cells] {
    if {$cell in $memories} continue
    set name [get_full_name $cell]
    set owner [lindex [split $name /] 0]
    if {$owner in $blocks} {
        lappend tile_registers $cell
    } else {
        lappend top_registers $cell
    }
}

proc block_pins {patterns} {
    set pins {}
    foreach instance $::blocks {
        foreach pattern $patterns {
            set pins [concat $pins [get_pins -quiet $instance/$pattern]]
        }
    }
    return $pins
}

set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs [lmap port [all_inputs] { if {$port in $clock_ports} continue; set port }]

# Path classes
# Each is a list of report_checks selection options. A tile's sum and read-back outputs go to top
# registers, and the top's read data, configuration bus and reset enter the tile.
set classes [list \
    "inside a tile"          [list -from $tile_registers -to $tile_registers] \
    "tile to top"            [list -through [block_pins {sum_* cfg_rdata*}]] \
    "top to tile, read data" [list -through [block_pins {in_*}]] \
    "top to tile, config"    [list -through [block_pins {cfg_write cfg_read cfg_select cfg_addr* cfg_wdata*}]] \
    "top to tile, reset"     [list -through [block_pins {rst_tp_n}]] \
    "tile scan ports"        [list -through [block_pins {scan_in* scan_out*}]] \
    "SRAM read"              [list -from $memories] \
    "into SRAM"              [list -to $memories] \
    "inside the top"         [list -from $top_registers -to $top_registers] \
    "input ports"            [list -from $data_inputs] \
    "output ports"           [list -to [all_outputs]] \
]

proc worst_path {delay selection} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc describe {end} {
    if {$end eq ""} {
        return [list "" "no path"]
    }
    set slack [format %.3f [get_property $end slack]]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    list $slack "$from -> $to"
}

# Totals
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

set summary [open $reports/timing.txt w]
puts $summary "flat timing, mode $mode, corner $corner"
puts $summary "tiles linked as hierarchy: [join $blocks {, }]"
puts $summary "registers: [llength $top_registers] top, [llength $tile_registers] in tiles, [llength $memories] SRAMs"
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
puts $summary ""
puts $summary [format "%-24s %8s %8s  %s" class setup hold "worst setup path / worst hold path"]

# Worst path of each class
set details $reports/paths.rpt
file delete $details
foreach {name selection} $classes {
    set setup [describe [worst_path max $selection]]
    set hold [describe [worst_path min $selection]]
    puts $summary [format "%-24s %8s %8s  %s" $name [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]]
    puts $summary [format "%-24s %8s %8s  %s" "" "" "" [lindex $hold 1]]
    foreach delay {max min} {
        set channel [open $details a]
        puts $channel "\n# $name, [expr {$delay eq {max} ? {setup} : {hold}}]\n"
        close $channel
        report_checks -path_delay $delay {*}$selection -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $details
    }
}

# Clock arrivals in the same session
set spread_failed 0
if {[setting FLAT_CLOCK_SPREAD none] ne "none"} {
    source [setting FLAT_CLOCK_SPREAD]
}

set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
puts $summary ""
puts $summary "timing: [expr {$failed ? "FAIL" : "PASS"}]"
close $summary

set channel [open $reports/timing.txt]
puts [read $channel]
close $channel

if {$failed || $spread_failed} {
    exit 1
}
