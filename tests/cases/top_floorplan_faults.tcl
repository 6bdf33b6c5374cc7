# Planted faults for the floorplan check, applied to a placed top in memory
# expect: macros/sram_pair
# expect: macros/tile_channel
# expect: pins/sides
# expect: keepouts/halo
# expect: scan/chain_18
# expect: scan/chain_16

set block [ord::get_db_block]
set memories {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "tpg_tile"} {
        lappend blocks [list $inst [[$inst getBBox] yMax]]
    } else {
        lappend memories [list $inst [[$inst getBBox] yMax]]
    }
}
set memories [lmap item [lsort -integer -decreasing -index 1 $memories] {lindex $item 0}]
set blocks [lmap item [lsort -integer -decreasing -index 1 $blocks] {lindex $item 0}]

# Lower SRAM of the second pair turned with its pins away from the channel
set turned [lindex $memories 3]
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation {*}$location

# Third tile pushed 30 um south, widening the channel above it
set pushed [lindex $blocks 2]
lassign [$pushed getLocation] x y
$pushed setPlacementStatus PLACED
$pushed setLocation $x [expr {$y - [ord::microns_to_dbu 30.0]}]

# One stream pin moved to the west edge
set pin [lindex [[$block findBTerm {stream_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [ord::microns_to_dbu 1000.0] [ord::microns_to_dbu 0.3] [expr {[ord::microns_to_dbu 1000.0] + $height}]

# A cell dropped against the first SRAM's east edge
set sram_box [[lindex $memories 0] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$sram_box xMax] + [ord::microns_to_dbu 1.0]}] [expr {[$sram_box yMin] + [ord::microns_to_dbu 20.0]}]
        break
    }
}

# Chain 18 cut from its output port
[$block findBTerm {scan_out[18]}] disconnect

# Chain 16 ending on a flop whose data comes from the APB slave's PREADY register, a pclk flop that no
# qualified crossing names, so the flop reads as a synchronizer's first stage
set last_net [[$block findBTerm {scan_out[16]}] getNet]
for {set step 0} {$step < 32} {incr step} {
    set driver NULL
    foreach iterm [$last_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set last [$driver getInst]
    if {[$last findITerm SCD] ne "NULL"} { break }
    set last_net [[$last findITerm A] getNet]
}
set pready [$block findInst {u_apb.pready$_DFF_PN0_}]
[$last findITerm D] disconnect
[$last findITerm D] connect [[$pready findITerm Q] getNet]
