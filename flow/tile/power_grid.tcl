source flow/tile/settings.tcl

read_liberty $liberty(slow)
read_db $build/1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, Metal4 and Metal5 straps, pins on Metal5 for the top to reach from above
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer Metal4 -width $grid(metal4_width) -pitch $grid(metal4_pitch) -offset $grid(metal4_offset)
add_pdn_stripe -grid core -layer Metal5 -width $grid(metal5_width) -pitch $grid(metal5_pitch) -offset $grid(metal5_offset)
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Fill room
# Set after the grid, so that the straps' via stacks stand in the bands as usual.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set dbu [$tech getDbUnitsPerMicron]
lassign $fill_room(metal3_bands) first pitch width
set edge [expr {round($fill_room(edge) * $dbu)}]
for {set centre [expr {[$core yMin] + round($first * $dbu)}]} {$centre + $width * $dbu / 2 < [$core yMax]} \
        {set centre [expr {$centre + round($pitch * $dbu)}]} {
    set bottom [expr {$centre - round($width * $dbu / 2)}]
    odb::dbObstruction_create $block [$tech findLayer Metal3] [expr {[$core xMin] + $edge}] $bottom \
        [expr {[$core xMax] - $edge}] [expr {$bottom + round($width * $dbu)}]
}
puts "Fill room: [llength [$block getObstructions]] Metal3 bands"

write_db $build/2_power_grid.odb
write_def $build/2_power_grid.def
