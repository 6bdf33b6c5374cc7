# Link strip
set strip [odb::dbRegion_create $block link_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $margin_y] \
    [ord::microns_to_dbu [expr {$sram_x - $floorplan(halo)}]] [ord::microns_to_dbu [expr {$margin_y + $core_height}]]
set strip_group [odb::dbGroup_create $strip link_strip]

set strip_cells 0
foreach inst [$block getInsts] {
    foreach pattern $floorplan(strip_cells) {
        if {[string match $pattern [$inst getName]]} {
            $strip_group addInst $inst
            incr strip_cells
            break
        }
    }
}
puts "Cells held in the link strip: $strip_cells"

# Compares at the ports
# The strip is a fence, so a cell outside its group is placed outside it. The threshold selects and the
# compares are therefore taken into the group by walking back from the registered hits' D pins and the input
# gates' enables through the logic, up to registers, gates and ports.
proc strip_cone {iterms} {
    global strip_group
    set added 0
    set seen [dict create]
    while {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        set iterms [lrange $iterms 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $seen [$inst getName]]
                || [regexp {dfr|dll|lgcp} [$master getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[$inst getGroup] eq "NULL"} {
                $strip_group addInst $inst
                incr added
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend iterms $input
                }
            }
        }
    }
    return $added
}

set cone_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_align.g_link*.u_link.input_hit*} $name]} {
        lappend cone_pins [$inst findITerm D]
    } elseif {[string match {u_align.g_link*.u_link.g_input*.u_input_gate.*} $name]} {
        lappend cone_pins [$inst findITerm GATE]
    }
}
puts "Cells held in the link strip with the input logic: [strip_cone $cone_pins] more"

