# Planted fault for the spare check: one input of a spare gate cut from its tie net
# expect: spares/tie

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match spare_*_nand0 [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set victim [lindex [lsort $names] 0]
puts "PLANTED spares/tie $victim/B"
[[$block findInst $victim] findITerm B] disconnect
