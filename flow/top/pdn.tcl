# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps are the block's supply pins, so the chip grid lands on them from above.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $grid(topmetal1_width) -pitch $grid(topmetal1_pitch) -offset $grid(topmetal1_offset)
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $grid(topmetal2_width) -pitch $grid(topmetal2_pitch) -offset $grid(topmetal2_offset)
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Their supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
# The straps are close enough that each short VDD! pin, 47 um tall, is crossed at least twice.
define_pdn_grid -name sram_grid -macro -cells $sram_cell -voltage_domains CORE -halo $floorplan(halo)
add_pdn_stripe -grid sram_grid -layer Metal5 -width $grid(sram_strap_width) -pitch $grid(sram_strap_pitch) -offset $grid(sram_strap_offset)
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Tile grid
# The tiles bring their own Metal5 straps as pins, joined from the TopMetal1 straps above.
define_pdn_grid -name tile_grid -macro -cells $tile_cell -voltage_domains CORE -halo $floorplan(halo)
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}

pdngen
