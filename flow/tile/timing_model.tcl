source flow/tile/settings.tcl

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(TILE_CORNER)
read_liberty $liberty($corner)
read_db $build/$design.odb

# The view is written without the port drivers, which name the slow library
# and would count into every arc.
set ::clock_tree_built 1
foreach file $::env(TILE_VIEW_SDC) { read_sdc $file }

# scan_en is freed, so that the view carries its arcs and the top times it into the tile in shift mode. The
# top's functional and capture modes hold it at 0, which turns those arcs off again.
unset_case_analysis [get_ports scan_en]
read_spef $::env(TILE_VIEW_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
