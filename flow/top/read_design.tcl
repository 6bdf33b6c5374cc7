# Libraries, at the slow corner alone or at each corner that the stage repairs
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file $liberty($corner) {
            read_liberty -corner $corner $file
        }
    }
} else {
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_liberty $tile_lib
}

# Netlist, or the last stage's database
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_lef $tile_lef
    read_verilog $netlist
    link_design $design
}

# Constraints and wire values
# Behind the clock tree the port delays count from the mean register arrival, so the flag comes first.
if {[info exists tree_built]} {
    set ::clock_tree_built 1
}
foreach file $sdc {
    read_sdc $file
}
source $wire_rc
source flow/common/cut_resistance.tcl
set_cut_resistance $tech_lef
set_dont_use $dont_use
