include = "signoff/tpg_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/tpg_top_drivers.sdc", "constraints/tpg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_top_drivers.sdc", "constraints/tpg_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tpg_top_drivers.sdc", "constraints/tpg_top_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_tp_n", "presetn"]
modes = ["func"]
reason = "each reset port reaches only the reset synchronizers of both domains"

[[crossing]]
scheme = "other"
from = ["rst_tp_n", "presetn"]
modes = ["shift", "capture"]
reason = "under scan_mode each reset port drives its reset tree directly, and the test protocol holds it while shifting and moves it only with the clocks stopped"

# Scan data into the tiles
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func", "capture"]
reason = "scan data into the tiles' chains, read only while scan_en is 1, which the functional and capture modes hold at 0"

# Configuration handshake between pclk and clk_tp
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
reason = "loaded on clk_tp with the acknowledge at every access and held until the next one, with no reset, so that rst_tp_n cannot clear it while the slave may read it; read into PSLVERR only after the acknowledge synchronizer"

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
