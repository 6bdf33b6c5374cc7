source flow/top/settings.tcl
set corners $repair(corners)
set stage_input $build/2_place.odb
source flow/top/read_design.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
hook_extraction_rules $extraction_rules

# Clock trees of clk_tp and pclk
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) {*}$cts(tool_args)

# Weak buffers on the tree's long nets
# The builder delays branches with its smallest buffers; one sg13g2_buf_1 drove 0.17 pF of trunk at a
# slew of 1.04 ns on the routed wires (0.31 ns in the estimate here) and put a link's write count 1.3 ns
# late against its capture. Small buffers of the tree over the limit in this estimate are made sg13g2_buf_8.
estimate_parasitics -placement
set upsized 0
foreach inst [get_cells -quiet clkbuf_*] {
    if {[get_property $inst ref_name] ni $cts(weak_buffers)} continue
    set output [get_pins -quiet [get_full_name $inst]/X]
    if {$output eq "" || [get_property $output slew_max] <= $cts(max_tree_slew)} continue
    replace_cell $inst $cts(strong_buffer)
    incr upsized
}
puts "Clock tree buffers made stronger: $upsized"

# A buffer at each clock port
# The tree can leave a clock gate right on its port, where sign-off wants a buffer.
foreach port $cts(clock_ports) {
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell $cts(port_buffer) -load_pins $loads -buffer_name ${port}_port_buffer -net_name ${port}_port
    }
}

# SRAM clock pins early
source flow/top/sram_clocks.tcl

# Tiles' clock pins a little later
# After the tree the top's registers end about 0.12 ns later than the tiles' own on average, so that register
# pairs across a tile's edge reach the 0.3 ns of skew that the flat clock check allows. A buffer on each tile's
# clock pin moves the tiles' registers into the middle of the top's. The routed wires delay the top's branches
# more than the estimate here does, so the ECO stage adds buffers ahead of this one on the extracted wires
# (tile_clocks.tcl).
for {set tile 0} {$tile < $tiles(count)} {incr tile} {
    insert_buffer -buffer_cell $cts(tile_delay_cell) -load_pins [get_pins u_tile_$tile/clk_tp] \
        -buffer_name tile_clock_buffer_$tile -net_name tile_clock_$tile
}

# Port budgets follow the tree
set ::clock_tree_built 1
foreach file $sdc {
    read_sdc $file
}

# The functional constraints hold scan_en at 0, so it is freed here to give the shift paths hold repair too.
unset_case_analysis [get_ports $scan(enable_port)]

# More hold at the SRAMs and the port registers
source flow/top/hold_margins.tcl

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair on the propagated clocks
# The reset trees are held during setup repair, which otherwise strings their nets through buffer chains.
source flow/top/reset_nets.tcl
repair_design -max_wire_length $repair(max_wire_length)
source flow/top/repeaters.tcl
size_repeaters
set_dont_touch [reset_tree nets]
repair_timing -setup -setup_margin $repair(setup_margin)
unset_dont_touch [reset_tree nets]
repair_timing -hold -hold_margin $repair(hold_margin)
source flow/top/port_loads.tcl
pad_port_loads
source flow/top/strip_followers.tcl
hold_strip_followers
detailed_placement
check_placement -verbose

# Reports, functional mode
set_case_analysis 0 [get_ports $scan(enable_port)]
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency > $reports/3_clock_tree_latency.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/3_clock_tree_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $reports/3_clock_tree_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_clock_tree_electrical.rpt

write_db $build/3_1_clock_tree.odb
