source flow/top/settings.tcl
file mkdir $build $reports
source flow/top/read_design.tcl
set block [ord::get_db_block]

# Final area
set own_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq $sram_cell} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isBlock]} {
        set own_area [expr {$own_area + $area}]
        if {[dict exists $scan(twins) [$master getName]]} {
            incr flops
        }
    }
}
set final_area [expr {($own_area + $flops * $floorplan(scan_area_per_flop)) * (1.0 + $floorplan(growth))}]
set tile_master [[ord::get_db] findMaster $tile_cell]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set tiles_area [expr {$tiles(count) * $tile_width * $tile_height}]

# Outline
set site [[lindex [[ord::get_db] getLibs] 0] findSite $floorplan(site)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_cell] getWidth]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_cell] getHeight]]
set pair_rows [expr {int(ceil((2 * $sram_height + $sram(channel) + $sram(min_gap)) / $row_height))}]
set pair_pitch [expr {$pair_rows * $row_height}]
set sram(gap) [expr {$pair_pitch - 2 * $sram_height - $sram(channel)}]
set column_height [expr {$sram(pairs) * $pair_pitch - $sram(gap)}]
set stack_height [expr {$tiles(count) * $tile_height + ($tiles(count) - 1) * $tiles(channel)}]
set rows [expr {int(ceil(max($column_height, $stack_height) / $row_height - 1e-6))}]
set margin_x [expr {$floorplan(margin_sites) * $site_width}]
set margin_y [expr {$floorplan(margin_rows) * $row_height}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {$floorplan(sites) eq ""} {
    set core_area [expr {($final_area + $sram_area) / $floorplan(utilization) + $tiles_area}]
    set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
    set widest [expr {int(floor(($floorplan(max_die_area) / $die_height - 2 * $margin_x) / $site_width))}]
    if {$sites > $widest} {
        puts "Outline: the final area needs $sites sites a row, packed into $widest to stay within the die area"
        set sites $widest
    }
} else {
    set sites $floorplan(sites)
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set outside_tiles [expr {$core_width * $core_height - $tiles_area}]
puts [format "Outline: own cells %.0f um2 with %d flops, final %.0f um2, SRAMs %.0f um2, tiles %.0f um2" \
    $own_area $flops $final_area $sram_area $tiles_area]
puts [format "Outline: pair pitch %.2f um with a %.2f um gap, SRAM column %.2f um, tile stack %.2f um" \
    $pair_pitch $sram(gap) $column_height $stack_height]
puts [format "Outline: die %.2f x %.2f um = %.3f mm2, aspect %.2f, %d rows of %d sites, final utilization outside the tiles %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] $rows $sites \
    [expr {100.0 * ($final_area + $sram_area) / $outside_tiles}]]
initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
foreach layer $tracks(layers) {
    make_tracks $layer -x_pitch $tracks(x_pitch) -y_pitch $tracks(y_pitch) -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

# Macros
source flow/top/macros.tcl

# Halos and blockages
source flow/top/blockages.tcl

# Pins by edge
source flow/top/pins.tcl

# Scan flop swap
source flow/common/scan_swap.tcl

# Link strip
source flow/top/link_strip.tcl

# Memory test controller
source flow/top/test_controller.tcl

# Power grid
source flow/top/pdn.tcl

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
