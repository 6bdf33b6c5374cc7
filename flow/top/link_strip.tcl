# Link strip, a section for each pair
# A pair's links keep their strip cells beside that pair, between the gaps to its neighbours. Under one fence
# for the whole strip the placer drew the threshold clock gates of the northern links to the mouth of pair 2's
# channel, up to 560 um from their registers, with the clock branches and enables that follow them, and that
# mouth did not route. Each boundary lies on the row nearest the middle of the gap between two pairs.
set strip_east [expr {$sram_x - $floorplan(halo)}]
set strip_middle [expr {$margin_y + $core_height / 2}]
set strip_groups {}
set shared_group ""
for {set pair 0} {$pair < $sram(pairs)} {incr pair} {
    set channel_middle [expr {$column_top - $pair * $pair_pitch - $sram_height - $sram(channel) / 2}]
    set high [expr {$margin_y + round(($channel_middle + $pair_pitch / 2 - $margin_y) / $row_height) * $row_height}]
    set low [expr {$high - $pair_pitch}]
    if {$pair == 0} { set high [expr {$margin_y + $core_height}] }
    if {$pair == $sram(pairs) - 1} { set low $margin_y }
    set region [odb::dbRegion_create $block link_strip_$pair]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu $strip_east] [ord::microns_to_dbu $high]
    set group [odb::dbGroup_create $region link_strip_$pair]
    lappend strip_groups $group
    if {$low <= $strip_middle && $strip_middle < $high} {
        set shared_group $group
    }
    puts [format "Link strip section %d: y %.2f to %.2f um" $pair $low $high]
}

# The section of a link's cell, from the link index in its name; cells that no link owns, such as the read
# controller's gates, stand in the section at the middle of the strip
proc strip_group_of {name} {
    global strip_groups shared_group
    if {[regexp {^u_align\.g_link\\?\[(\d+)\\?\]} $name -> link]} {
        return [lindex $strip_groups [expr {$link / 2}]]
    }
    return $shared_group
}

set strip_cells 0
foreach inst [$block getInsts] {
    foreach pattern $floorplan(strip_cells) {
        if {[string match $pattern [$inst getName]]} {
            [strip_group_of [$inst getName]] addInst $inst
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
    set added 0
    set seen [dict create]
    set pending {}
    foreach iterm $iterms {
        lappend pending [list $iterm [strip_group_of [[$iterm getInst] getName]]]
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] iterm group
        set pending [lrange $pending 1 end]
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
                $group addInst $inst
                incr added
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [list $input $group]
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

