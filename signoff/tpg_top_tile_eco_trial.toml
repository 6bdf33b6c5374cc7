# The released top with the tile of the tile's metal-only ECO trial (make eco-trial), recorded and not released
include = ["signoff/tpg_top.common.toml"]

[files]
synth = "build/synth/tpg_top/tpg_top.v"
def = "build/eco/tile_trial_top/tpg_top.def"
gds = "build/eco/tile_trial_top/tpg_top.gds"

[[macro]]
name = "tpg_tile"
lef = "build/eco/tile_trial/tpg_tile.lef"
gds = "build/eco/tile_trial/tpg_tile.gds"
lib = { slow = "build/eco/tile_trial/tpg_tile_slow.lib", typical = "build/eco/tile_trial/tpg_tile_typ.lib", fast = "build/eco/tile_trial/tpg_tile_fast.lib" }

[frozen]
start = "build/top/tpg_top.def"
keep = ["netlist", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
reason = "the tile's fix reaches the block through its views alone: the top's netlist, cells, pins, outline and wiring stay as released"
