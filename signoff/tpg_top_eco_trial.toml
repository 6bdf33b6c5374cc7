# The top's metal-only ECO trial (make eco-trial), recorded and not released
include = ["signoff/tpg_top.common.toml"]

[files]
synth = "build/synth/tpg_top/tpg_top.v"
def = "build/eco/top_trial/tpg_top.def"
gds = "build/eco/top_trial/tpg_top.gds"

[[macro]]
name = "tpg_tile"
lef = "build/tile/tpg_tile.lef"
gds = "build/tile/tpg_tile.gds"
lib = { slow = "build/tile/tpg_tile_slow.lib", typical = "build/tile/tpg_tile_typ.lib", fast = "build/tile/tpg_tile_fast.lib" }

[frozen]
start = "build/top/tpg_top.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on Metal1 to Metal5: the base layers, the pins, their order, the outline and the power grid on the TopMetal layers stay as released"
