# Planted fault for the spare check: one spare gate removed from the tile
# expect: spares/missing

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match spare_*_nor1 [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set victim [lindex [lsort $names] 0]
puts "PLANTED spares/missing $victim"
odb::dbInst_destroy [$block findInst $victim]
