# Modes and corners
# Shift mode is timed beside the functional one, because the functional
# constraints leave the chain ports without hold checks. Both modes are timed
# at the slow and the fast corner.
set modes [dict create func $sdc shift $::env(TILE_SHIFT_SDC)]
dict for {mode files} $modes {
    foreach file $files { read_sdc -mode $mode $file }
}
dict for {mode files} $modes {
    foreach corner $repair(corners) {
        define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
    }
}
source $wire_rc
source flow/common/cut_resistance.tcl
set_cut_resistance $tech_lef
hook_extraction_rules $extraction_rules
set_routing_layers -signal $routing(signal_layers) -clock $routing(signal_layers)
