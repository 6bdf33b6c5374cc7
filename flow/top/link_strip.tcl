# Link strip
set strip [odb::dbRegion_create $block link_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $margin_y] \
    [ord::microns_to_dbu [expr {$sram_x - $floorplan(halo)}]] [ord::microns_to_dbu [expr {$margin_y + $core_height}]]
set strip_group [odb::dbGroup_create $strip link_strip]

set strip_cells 0
foreach inst [$block getInsts] {
    foreach pattern $floorplan(strip_cells) {
        if {[string match $pattern [$inst getName]]} {
            $strip_group addInst $inst
            incr strip_cells
            break
        }
    }
}
puts "Cells held in the link strip: $strip_cells"
