# Link of each SRAM
# Read data leave B_DOUT through a register into a tile's sample pins, and tile t, sample bit j carries link
# 3t + j/32. The SRAMs are named by that link, whatever the netlist calls them.
proc link_of_sram {inst} {
    set frontier [list [[$inst findITerm {B_DOUT[0]}] getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {u_tile_(\d+)$} [$load getName] -> tile] && [regexp {^in_sample\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                    return [expr {3 * $tile + $bit / 32}]
                }
                if {[dict exists $seen [$load getName]] || [[$load getMaster] isBlock]} {
                    continue
                }
                dict set seen [$load getName] 1
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    error "no tile sample pin found behind [$inst getName]/B_DOUT\[0\]"
}

# SRAM pairs
set sram_x [expr {$margin_x + $floorplan(west_strip)}]
set column_top [expr {$margin_y + $core_height}]
set sram_by_link {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        dict set sram_by_link [link_of_sram $inst] $inst
    }
}
if {[dict size $sram_by_link] != 2 * $sram(pairs)} {
    error "found SRAMs for links [lsort -integer [dict keys $sram_by_link]], expected 0 to [expr {2 * $sram(pairs) - 1}]"
}
dict for {link inst} $sram_by_link {
    set pair [expr {$link / 2}]
    set pair_top [expr {$column_top - $pair * $pair_pitch}]
    if {$link % 2 == 0} {
        set y [expr {$pair_top - $sram_height}]
        set orientation R0
    } else {
        set y [expr {$pair_top - 2 * $sram_height - $sram(channel)}]
        set orientation MX
    }
    place_inst -name [$inst getName] -location [list $sram_x $y] -orientation $orientation -status FIRM
    puts [format "SRAM of link %d: %s at %.2f %.2f %s" $link [$inst getName] $sram_x $y $orientation]
}

# Tiles
set tile_x [expr {$sram_x + $sram_width + $tiles(spine)}]
set tile_east [expr {$tile_x + $tile_width}]
if {$tile_east > $margin_x + $core_width - 50.0} {
    error "the tiles end at $tile_east um, too close to the core's east edge"
}
for {set t 0} {$t < $tiles(count)} {incr t} {
    set y [expr {$column_top - $t * ($tile_height + $tiles(channel)) - $tile_height}]
    place_inst -name u_tile_$t -location [list $tile_x $y] -orientation R0 -status FIRM
    puts [format "Tile %d at %.2f %.2f" $t $tile_x $y]
}
