source flow/tile/settings.tcl

# Every corner in one session, so that the reference register is the one nearest the mean
# arrival at all three
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $liberty($corner)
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
