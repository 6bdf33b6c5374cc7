# Libraries
read_liberty $cell_lib
read_liberty $sram_lib
read_liberty $tile_lib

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
foreach file $sdc {
    read_sdc $file
}
source $wire_rc
set_dont_use $dont_use
