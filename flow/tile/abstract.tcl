source flow/tile/settings.tcl

read_db $build/$design.odb

# The tile owns Metal1 to Metal4 everywhere, so those layers are blocked over
# the whole die before the abstract is written. Metal5 is left open between
# the straps for the top's signals.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer $abstract(blocked_layers) {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_factor 0 $build/$design.lef
