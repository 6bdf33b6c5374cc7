# Rows around macros
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Plain channels between tiles
for {set t 1} {$t < $tiles(count)} {incr t} {
    set channel_top [expr {$column_top - $t * ($tile_height + $tiles(channel)) + $tiles(channel)}]
    create_blockage -region [list [expr {$tile_x - $floorplan(halo)}] [expr {$channel_top - $tiles(channel)}] \
        [expr {$tile_east + $floorplan(halo)}] $channel_top]
}

# Gaps between SRAM pairs
for {set pair 1} {$pair < $sram(pairs)} {incr pair} {
    set gap_top [expr {$column_top - $pair * $pair_pitch + $sram(gap)}]
    create_blockage -region [list [expr {$sram_x - $floorplan(halo)}] [expr {$gap_top - $sram(gap)}] \
        [expr {$sram_x + $sram_width + $floorplan(halo)}] $gap_top]
}

# Link strip at the mouth of each pair channel
# The channel's wires enter the strip here, and where the placer also drew a link's threshold clock gates
# into it (a tile view later, 35 gates against 12) the mouth no longer routed. A partial blockage keeps
# the east 60 um of the strip beside each channel, and 10 um beyond it, half full: 30 um left 607
# violations at the mouths after detailed route, and a quarter density over 30 um routed but cost
# 0.6 mW at idle in the clock tree (record "Release 1.7"). It stops short of the read data registers,
# which are fixed across the strip's edge.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        set box [$inst getBBox]
        lappend sram_boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set sram_boxes [lsort -real -index 0 $sram_boxes]
set mouths 0
for {set k 1} {$k < [llength $sram_boxes]} {incr k} {
    set below [lindex $sram_boxes [expr {$k - 1}] 1]
    set above [lindex $sram_boxes $k 0]
    if {$above - $below < $sram(channel) / 2} continue
    set mouth_east [expr {$sram_x - $floorplan(halo) - $place(mouth_gap)}]
    create_blockage -region [list [expr {$mouth_east - $place(mouth_width)}] [expr {$below - $place(mouth_margin)}] \
        $mouth_east [expr {$above + $place(mouth_margin)}]] -max_density $place(mouth_density)
    incr mouths
}
puts "Pair channel mouths with a partial blockage: $mouths"
