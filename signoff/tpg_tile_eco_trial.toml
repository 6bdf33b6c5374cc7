# The tile's metal-only ECO trial (make eco-trial), recorded and not released
include = ["signoff/tpg_tile.common.toml"]

[files]
synth = "build/synth/tpg_tile/tpg_tile.v"
def = "build/eco/tile_trial/tpg_tile.def"
gds = "build/eco/tile_trial/tpg_tile.gds"

[frozen]
start = "build/tile/tpg_tile.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5"]
reason = "a metal-only change below Metal5: the base layers, the pins, their order, the outline and Metal5 with its fill stay as released"
