include = ["signoff/tpg_top.common.toml"]

[files]
synth = "build/synth/tpg_top/tpg_top.v"
def = "build/top/tpg_top.def"
gds = "build/top/tpg_top.gds"

[[macro]]
name = "tpg_tile"
lef = "build/tile/tpg_tile.lef"
gds = "build/tile/tpg_tile.gds"
lib = { slow = "build/tile/tpg_tile_slow.lib", typical = "build/tile/tpg_tile_typ.lib", fast = "build/tile/tpg_tile_fast.lib" }
