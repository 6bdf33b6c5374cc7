include = "signoff/tpg_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tpg_top/tpg_top.v"
def = "build/top/tpg_top.def"
gds = "build/top/tpg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpg_top_drivers.sdc", "constraints/tpg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_top_drivers.sdc", "constraints/tpg_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tpg_tile"
lef = "build/tile/tpg_tile.lef"
gds = "build/tile/tpg_tile.gds"
lib = { slow = "build/tile/tpg_tile_slow.lib", typical = "build/tile/tpg_tile_typ.lib", fast = "build/tile/tpg_tile_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_tp_n", "presetn"]
modes = ["func"]
reason = "each reset port reaches only the reset synchronizers of both domains"

[[crossing]]
scheme = "other"
from = ["rst_tp_n", "presetn"]
modes = ["shift"]
reason = "under scan_mode each reset port drives its reset tree directly and is held inactive while shifting"

# Configuration handshake between pclk and clk_tp
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan data into the tiles' chains, read only while scan_en is 1, which the functional mode holds at 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "the four-phase APB request into the clk_tp configuration side"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
reason = "the acknowledge returns to the APB slave"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_tp.release_n"]
reason = "the APB slave sees the clk_tp side in reset and answers with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_error", "u_apb.held_address", "u_apb.held_link_address",
        "u_apb.held_write_data"]
reason = "held in pclk registers while the request is open, and read on clk_tp only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data"]
reason = "held on clk_tp until the acknowledge, and loaded into PRDATA only after the acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.refused"]
reason = "loaded on clk_tp with the acknowledge and held until the next access, and read into PSLVERR only after the acknowledge synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the specification ignores the APB4 protection bits"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "every access is taken from its setup phase and the registered PREADY can rise only in the access phase of an APB4 master, so PENABLE carries nothing that the slave needs"

# The extra rule decks run on one core and take over an hour on this die; a
# release leaves them out above 10,000 cells, and the routine runs do the same.
# They passed on the routed top once (record "Top: clock tree, repair, routing
# and GDS merge").
[decks]
extra_rules = false
density = true                     # the kit's density rules, on the layout with its metal fill
