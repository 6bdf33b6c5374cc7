# Plain flops become their scan twins under the same name and nets. This is
# done in odb and ahead of the power grid, since the tool's own scan
# replacement crashes on this kit once the grid exists. Scan data pins stay
# open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $scan(enable_port)]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan(enable_port)]
    $enable_port connect $enable_net
}

set plain_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan(twins) [[$inst getMaster] getName]]} { lappend plain_flops $inst }
}

# Swap, keeping name, place and connections
foreach inst $plain_flops {
    set name [$inst getName]
    set twin_master [$db findMaster [dict get $scan(twins) [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $twin_master $name]
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    foreach {pin net} $links { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable_net
}

puts "Scan swap: [llength $plain_flops] flops replaced by their scan twins"
