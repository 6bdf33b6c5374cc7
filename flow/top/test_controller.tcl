# Memory test controller in the spine
# The controller broadcasts to the twelve collars along the SRAM column and collects their fail bits, so it
# is held at the middle of the spine. Placed freely, it went beside the configuration block in the east strip,
# and its broadcast and the record's OR crossed the die. A region across the whole spine kept the read
# controller's column-wide logic and the read data from the spine's middle, and setup missed after fill; the
# region takes the spine's east half only (record "Release 1.5").
set controller [odb::dbRegion_create $block test_controller]
set spine_x0 [expr {$sram_x + $sram_width + $floorplan(halo)}]
set controller_x1 [expr {$tile_x - $floorplan(halo)}]
set controller_x0 [expr {($spine_x0 + $controller_x1) / 2}]
set controller_y0 [expr {$margin_y + $core_height / 2 - $floorplan(test_controller_height) / 2}]
set controller_y1 [expr {$controller_y0 + $floorplan(test_controller_height)}]
odb::dbBox_create $controller [ord::microns_to_dbu $controller_x0] [ord::microns_to_dbu $controller_y0] \
    [ord::microns_to_dbu $controller_x1] [ord::microns_to_dbu $controller_y1]
set controller_group [odb::dbGroup_create $controller test_controller]

# Cells on the collars' side
# The fail bits and the first-fail OR start at the collars' registers and the read data registers. They stay
# out of the group, so that the placer puts them between the collars and the controller.
set collar_side [dict create]
set collar_front {}
foreach inst [$block getInsts] {
    if {[string match *u_collar.* [$inst getName]] || [string match *read_word* [$inst getName]]} {
        lappend collar_front $inst
    }
}
while {[llength $collar_front]} {
    set inst [lindex $collar_front 0]
    set collar_front [lrange $collar_front 1 end]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            set next [$load getInst]
            set master [$next getMaster]
            if {[$master isBlock] || [dict exists $collar_side [$next getName]]
                || [regexp {dfr|dll|lgcp|slgcp} [$master getName]]} {
                continue
            }
            dict set collar_side [$next getName] 1
            lappend collar_front $next
        }
    }
}

# Registers, gates and their input logic
set controller_cells 0
set controller_inputs {}
foreach inst [$block getInsts] {
    if {[string match u_align.u_bist.* [$inst getName]]} {
        $controller_group addInst $inst
        incr controller_cells
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend controller_inputs $input
            }
        }
    }
}
while {[llength $controller_inputs]} {
    set controller_pin [lindex $controller_inputs 0]
    set controller_inputs [lrange $controller_inputs 1 end]
    set net [$controller_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getGroup] ne "NULL" || [dict exists $collar_side [$inst getName]]
            || [regexp {dfr|dll|lgcp|slgcp} [$master getName]]} {
            continue
        }
        $controller_group addInst $inst
        incr controller_cells
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend controller_inputs $input
            }
        }
    }
}
puts "Cells held in the memory test controller's region: $controller_cells"
