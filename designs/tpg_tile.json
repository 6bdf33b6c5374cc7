{
  "top": "tpg_tile",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_tp", "period_ns": 6.666, "target_ns": 6.666}
  ],
  "reset": {"port": "rst_tp_n", "active": "low", "sync": false},
  "bench": {
    "top": "tpg_tb",
    "files": ["rtl/top/*.sv", "model/tpg_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=workload", "+test=idle", "+test=partial", "+test=skew", "+test=loss", "+test=lanes", "+test=resets", "+test=registers"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpg_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tile.mk", "sdc": ["constraints/tpg_tile_drivers.sdc", "constraints/tpg_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
