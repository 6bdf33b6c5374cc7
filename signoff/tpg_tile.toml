include = ["signoff/tpg_tile.common.toml"]

[files]
synth = "build/synth/tpg_tile/tpg_tile.v"
def = "build/tile/tpg_tile.def"
gds = "build/tile/tpg_tile.gds"
