# Cells that serve only the strip
# Buffers and delay cells that repairs and the tree add are in no group, so the fence would legalize them
# east of the strip, and each net that they drive into it would cross its edge twice (the scan enable's
# buffers did so, 305 nets). Before each legalization, a cell that is in no group, stands within reach of
# the strip's east edge and drives only cells of one section of the strip joins that section. Cells further
# east are left where they are: pulling whole chains in took the repeaters off long wires from the east and
# left them unbuffered.
proc hold_strip_followers {{reach 50.0}} {
    set block [ord::get_db_block]
    set strip_groups {}
    set east 0
    foreach group [$block getGroups] {
        if {![string match link_strip_* [$group getName]]} {
            continue
        }
        lappend strip_groups $group
        foreach box [[$group getRegion] getBoundaries] {
            set east [expr {max($east, [$box xMax])}]
        }
    }
    set limit [expr {$east + [ord::microns_to_dbu $reach]}]
    set added 0
    set more 1
    while {$more} {
        set more 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]
                || [lindex [$inst getLocation] 0] > $limit} {
                continue
            }
            set loads 0
            set outside 0
            set target ""
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal] || [$load getInst] eq $inst} {
                        continue
                    }
                    incr loads
                    set load_group [[$load getInst] getGroup]
                    if {[lsearch -exact $strip_groups $load_group] < 0} {
                        incr outside
                    } elseif {$target eq ""} {
                        set target $load_group
                    } elseif {$load_group ne $target} {
                        incr outside
                    }
                }
            }
            if {$loads && !$outside} {
                $target addInst $inst
                incr added
                set more 1
            }
        }
    }
    puts "Cells that serve only the link strip, held in it: $added"
}
