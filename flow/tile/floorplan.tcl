source flow/tile/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_liberty $liberty(slow)
read_verilog $netlist
link_design $design
foreach file $sdc { read_sdc $file }
source $wire_rc
source flow/common/cut_resistance.tcl
set_cut_resistance $tech_lef
hook_extraction_rules $extraction_rules

# Measured area
set block [ord::get_db_block]
set synthesis_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synthesis_area [expr {$synthesis_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[dict exists $scan(twins) [$master getName]]} { incr flops }
}
set final_area [expr {($synthesis_area + $flops * $floorplan(scan_area_per_flop)) * (1.0 + $floorplan(growth))}]
set core_area [expr {$final_area / $floorplan(utilization)}]

# Outline
set site [[lindex [[ord::get_db] getLibs] 0] findSite $floorplan(site)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set sites [expr {int(ceil($core_area / ($floorplan(rows) * $row_height) / $site_width))}]
puts [format "Outline: synthesis area %.0f um2, %d flops, final area %.0f um2, %d rows of %d sites" \
    $synthesis_area $flops $final_area $floorplan(rows) $sites]
set margin_x [expr {$floorplan(margin_sites) * $site_width}]
set margin_y [expr {$floorplan(margin_rows) * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$floorplan(rows) * $row_height}]
initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# Tracks
foreach layer $tracks(layers) {
    make_tracks $layer -x_pitch $tracks(x_pitch) -y_pitch $tracks(y_pitch) -x_offset 0 -y_offset 0
}
align_tracks
set_routing_layers -signal $routing(signal_layers) -clock $routing(signal_layers)

# Pin slots
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set middle_top [expr {($die_height + $pins(middle_height)) / 2.0}]
set middle_bottom [expr {($die_height - $pins(middle_height)) / 2.0}]
set slot [expr {($middle_bottom - $margin_y) / ($pins(lanes) / 2)}]

# Lanes, west samples and east sums
for {set lane 0} {$lane < $pins(lanes)} {incr lane} {
    if {$lane < $pins(lanes) / 2} {
        set top [expr {$die_height - $margin_y - $lane * $slot}]
    } else {
        set top [expr {$middle_bottom - ($lane - $pins(lanes) / 2) * $slot}]
    }
    set region [format "%.2f-%.2f" [expr {$top - $slot}] $top]
    set samples {}
    set sums [get_ports "sum_hit\[$lane\]"]
    for {set bit [expr {$lane * $pins(lane_width)}]} {$bit < ($lane + 1) * $pins(lane_width)} {incr bit} {
        lappend samples [get_ports "in_sample\[$bit\]"]
        lappend sums [get_ports "sum_prompt\[$bit\] sum_late\[$bit\] sum_deep\[$bit\]"]
    }
    set_io_pin_constraint -pin_names [concat {*}$samples] -region left:$region
    set_io_pin_constraint -pin_names [concat {*}$sums] -region right:$region
}

# Shared signals in the middle slots
set middle [format "%.2f-%.2f" $middle_bottom $middle_top]
set_io_pin_constraint -pin_names [get_ports {in_valid in_depth[*]}] -region left:$middle
set_io_pin_constraint -pin_names [get_ports {sum_valid cfg_* scan_in[*] scan_out[*]}] -region right:$middle

# Clock at the middle of the west edge, reset and scan enable beside it
set clock_y [expr {$die_height / 2.0}]
place_pin -pin_name clk_tp -layer $pins(layer) -location [list 0 $clock_y] -force_to_die_boundary
set control [format "%.2f-%.2f" [expr {$clock_y - $pins(control_span)}] [expr {$clock_y + $pins(control_span)}]]
set_io_pin_constraint -pin_names [get_ports {rst_tp_n scan_en}] -region left:$control

place_pins -hor_layers $pins(layer) -ver_layers Metal2 -corner_avoidance $margin_y

# Scan flops in before the grid
source flow/common/scan_swap.tcl

write_db $build/1_floorplan.odb
