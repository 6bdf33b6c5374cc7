{
  "top": "tpg_tile",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_tp", "period_ns": 6.666, "target_ns": 6.666}
  ],
  "reset": {"port": "rst_tp_n", "active": "low", "sync": false},
  "bench": {
    "top": "tpg_tile_tb",
    "files": ["model/tpg_model_pkg.sv", "tb/tile/*.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=reset", "+test=decode", "+test=bus", "+test=frames", "+test=frames +seed=2", "+test=orders", "+test=orders +seed=2",
                 "+test=live_writes", "+test=live_writes +seed=2", "+test=arithmetic", "+test=scan"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpg_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tile.mk", "sdc": ["constraints/tpg_tile_drivers.sdc", "constraints/tpg_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
