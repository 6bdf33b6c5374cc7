source flow/top/settings.tcl

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
set corner $::env(TOP_CORNER)
set liberty(typ) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib [string map {_slow.lib _typ.lib} $tile_lib]]
foreach file $liberty($corner) {
    read_liberty $file
}
read_db $build/$design.odb

# The view is written without the port drivers, which name the slow library
# and would count into every arc.
set ::clock_tree_built 1
foreach file $::env(TOP_VIEW_SDC) {
    read_sdc $file
}
read_spef $::env(TOP_VIEW_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
