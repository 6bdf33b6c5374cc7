source flow/top/settings.tcl

read_db $build/$design.odb

# Signals and the SRAM and tile grids use Metal1 to Metal5 all over the macro,
# so those layers are blocked over the whole die. TopMetal1 and TopMetal2 hold
# the straps and the fill between them, which the abstract gives shape by shape.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_factor 0 $build/$design.lef
