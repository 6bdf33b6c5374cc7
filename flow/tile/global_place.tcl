source flow/tile/settings.tcl

read_liberty $liberty(slow)
read_db $build/2_power_grid.odb
foreach file $sdc { read_sdc $file }
source $wire_rc
source flow/common/cut_resistance.tcl
set_cut_resistance $tech_lef
hook_extraction_rules $extraction_rules
set_routing_layers -signal $routing(signal_layers) -clock $routing(signal_layers)

source flow/tile/lane_entry.tcl

global_placement -timing_driven -density $place(density)

# The fences go once the entries are placed, so that later buffers and hold
# cells on their nets may stand beside them.
foreach region $lane_entry(regions) {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

source flow/common/scan_stitch.tcl

write_db $build/3_global_place.odb
