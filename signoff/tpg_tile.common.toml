include = "signoff/tpg_tile.limits.toml"
design = "designs/tpg_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/tpg_tile_drivers.sdc", "constraints/tpg_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_tile_drivers.sdc", "constraints/tpg_tile_shift.sdc"]

# Port budgets, the top's share of each cycle (see the tile constraints)
[[timing.port]]
name = ["in_*"]                    # read data and tags from the top's registers
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["sum_*"]                   # tower sums into the top's capture registers
modes = ["func", "shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["cfg_write", "cfg_read", "cfg_select", "cfg_addr", "cfg_wdata"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["cfg_rdata"]
modes = ["func", "shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["rst_tp_n"]                # from the top's reset synchronizer
modes = ["func", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]                  # the top's 16 ns plus its wiring to the tile
modes = ["shift"]
input_ns = [0.0, 18.5]
output_ns = [0.0, 18.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan"

# The kit's density rules, on the layout with its metal fill
[decks]
density = true
