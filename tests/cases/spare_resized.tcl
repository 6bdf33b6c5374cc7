# Planted fault for the spare check: one spare buffer sized down
# expect: spares/resized

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match spare_*_buf1 [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set victim [lindex [lsort $names] 0]
puts "PLANTED spares/resized $victim"
[$block findInst $victim] swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
