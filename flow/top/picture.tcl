source flow/top/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $tile_lef
read_def [setting TOP_PICTURE_DEF $build/2_place.def]

# Placement view, without the grid and the pins' labels
set options {}
foreach {control visible} {
    "Nets/Power" false
    "Nets/Ground" false
    "Layers/TopMetal1" false
    "Layers/TopMetal2" false
    "Instances/Physical/*" false
    "Misc/Instances/Names" true
    "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 900 {*}$options [setting TOP_PICTURE runs/top_placed.png]
