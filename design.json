{
  "top": "tpg_top",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_tp", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_tp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tpg_tb",
    "files": ["model/tpg_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=idle", "+test=partial", "+test=skew", "+test=loss", "+test=lead", "+test=lanes", "+test=resets", "+test=registers", "+test=bist"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpg_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "tpg_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/tpg_top_drivers.sdc", "constraints/tpg_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
