# Tile 1's clock arrives 1.5 ns late, as if the top's tree had been built without the tile's
# insertion delay. Sourced after the constraints.

set tile_clock_net [get_nets u_tile_1/clk_tp]
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_tile_1/clk_tp]] -filter "direction == output"]
foreach load [get_pins -of_objects $tile_clock_net -filter "direction == input"] {
    set_assigned_delay -net -from $driver -to $load 1.5
}
