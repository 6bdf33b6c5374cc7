source flow/top/settings.tcl

# Every corner in one session, so that each clock's reference register is the one nearest
# the mean arrival at all three
set corners {slow typ fast}
set liberty(typ) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib [string map {_slow.lib _typ.lib} $tile_lib]]
define_corners {*}$corners
foreach corner $corners {
    foreach file $liberty($corner) {
        read_liberty -corner $corner $file
    }
}
read_db $build/$design.odb
foreach {corner file} $::env(HANDOFF_SPEFS) {
    read_spef -corner $corner $file
}

set ::clock_tree_built 1
foreach file $::env(HANDOFF_MODE_SDC) {
    read_sdc $file
}
source flow/common/handoff_sdc.tcl
