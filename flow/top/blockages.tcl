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
