proc bus_bits {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc edge_span {edge low high} {
    return [format "%s:%.2f-%.2f" $edge $low $high]
}

# West: links beside their pair channel
# Link 2p takes the edge above the middle of its pair channel, next to its R0 SRAM, and link 2p+1 the edge below.
for {set link 0} {$link < 2 * $sram(pairs)} {incr link} {
    set pair [expr {$link / 2}]
    set channel_top [expr {$column_top - $pair * $pair_pitch - $sram_height}]
    set channel_middle [expr {$channel_top - $sram(channel) / 2}]
    if {$link % 2 == 0} {
        set span [edge_span left [expr {$channel_middle + 0.5}] [expr {$channel_middle + $pins(link_span)}]]
    } else {
        set span [edge_span left [expr {$channel_middle - $pins(link_span)}] [expr {$channel_middle - 0.5}]]
    }
    set port_list [concat [bus_bits link_data [expr {32 * $link}] [expr {32 * $link + 31}]] "link_valid\[$link\]" "link_frame\[$link\]"]
    set_io_pin_constraint -pin_names $port_list -region $span
}

# East: each stream beside the towers that feed it
# Stream s carries towers 4s to 4s+3, and tower k sits in tile k/6, lane k%6, counted from the north.
for {set stream 0} {$stream < 6} {incr stream} {
    set y_sum 0.0
    for {set tower [expr {4 * $stream}]} {$tower < 4 * $stream + 4} {incr tower} {
        set tile [expr {$tower / 6}]
        set lane [expr {$tower % 6}]
        set tile_top [expr {$column_top - $tile * ($tile_height + $tiles(channel))}]
        set y_sum [expr {$y_sum + $tile_top - ($lane + 0.5) * $tile_height / 6}]
    }
    set centre [expr {$y_sum / 4}]
    set port_list [concat [bus_bits stream_data [expr {32 * $stream}] [expr {32 * $stream + 31}]] "stream_valid\[$stream\]" "stream_frame\[$stream\]"]
    set_io_pin_constraint -pin_names $port_list -region [edge_span right [expr {$centre - $pins(stream_span) / 2}] [expr {$centre + $pins(stream_span) / 2}]]
}

# South: clock and reset at the foot of the spine
set spine_middle [expr {$sram_x + $sram_width + $tiles(spine) / 2}]
set_io_pin_constraint -pin_names {clk_tp rst_tp_n} -region [edge_span bottom [expr {$spine_middle - 20}] [expr {$spine_middle + 20}]]

# South: scan under the eastern half of the tiles
set scan_pins [concat scan_en scan_mode [bus_bits scan_in 0 20] [bus_bits scan_out 0 20]]
set_io_pin_constraint -pin_names $scan_pins -region [edge_span bottom [expr {$tile_x + $tile_width / 2}] [expr {$tile_east - 10}]]

# South: APB under the east strip
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 15] [bus_bits apb_pwdata 0 31] \
    [bus_bits apb_pstrb 0 3] [bus_bits apb_pprot 0 2] [bus_bits apb_prdata 0 31] apb_pready apb_pslverr]
set_io_pin_constraint -pin_names $apb_pins -region [edge_span bottom [expr {$tile_east + 20}] [expr {$margin_x + $core_width - 20}]]

place_pins -hor_layers $pins(horizontal_layer) -ver_layers $pins(vertical_layer) \
    -min_distance $pins(spacing_tracks) -min_distance_in_tracks
