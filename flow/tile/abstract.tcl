source flow/tile/settings.tcl

# The database before fill: the top needs only the bands that the Metal5 fill takes, below, and the
# TopMetal fill lies clear of the lanes where the top's straps cross
read_db $build/8_final.odb

# The tile owns Metal1 to Metal4 everywhere, so those layers are blocked over
# the whole die before the abstract is written.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer $abstract(blocked_layers) {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Metal5 fill lies in bands across the tile, which the top's wires must keep
# out of, so each band is blocked whole and the top routes between them. Rows
# of fill less than 2 um apart belong to one band, and the blockage reaches
# 0.5 um beyond it, since fill wants 0.42 um from any wire where the router
# keeps only its minimum space from a blockage.
set metal5 [$tech findLayer Metal5]
set spans {}
set handle [open $build/fill.txt r]
while {[gets $handle line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {$name eq "Metal5"} {
        lappend spans [list $y1 $y2]
    }
}
close $handle
set bands 0
set band {}
set join [expr {2 * [$tech getDbUnitsPerMicron]}]
set keep [expr {[$tech getDbUnitsPerMicron] / 2}]
foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$band ne "" && $low <= [lindex $band 1] + $join} {
        lset band 1 [expr {max([lindex $band 1], $high)}]
        continue
    }
    if {$band ne ""} {
        odb::dbObstruction_create $block $metal5 [$die xMin] [expr {[lindex $band 0] - $keep}] \
            [$die xMax] [expr {[lindex $band 1] + $keep}]
        incr bands
    }
    set band $span
}
if {$band ne ""} {
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {[lindex $band 0] - $keep}] \
        [$die xMax] [expr {[lindex $band 1] + $keep}]
    incr bands
}
puts "Abstract: $bands Metal5 fill bands blocked"

write_abstract_lef -bloat_factor 0 $build/$design.lef
