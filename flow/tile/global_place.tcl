source flow/tile/settings.tcl

read_liberty $liberty(slow)
read_db $build/2_power_grid.odb
foreach file $sdc { read_sdc $file }
source $wire_rc
source flow/common/cut_resistance.tcl
set_cut_resistance $tech_lef
hook_extraction_rules $extraction_rules
set_routing_layers -signal $routing(signal_layers) -clock $routing(signal_layers)

global_placement -timing_driven -density $place(density)

source flow/common/scan_stitch.tcl

write_db $build/3_global_place.odb
