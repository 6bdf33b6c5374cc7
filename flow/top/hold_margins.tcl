set sram_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_cell"] -filter "name =~ ?_CLK"]
set input_registers [get_cells -of_objects [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    -filter "ref_name =~ sg13g2_sdf*"]
set_clock_uncertainty -hold $repair(sram_hold_uncertainty) $sram_clock_pins
set_clock_uncertainty -hold $repair(port_hold_uncertainty) [get_pins -of_objects $input_registers -filter "name == CLK"]
