# Metal-only patch on a released final database
# A patch line is one of:
#   net NAME             a new net
#   disconnect INST PIN  cut the pin from its net
#   connect INST PIN NET put the pin on the net
# Cells are only reconnected: none is added, removed, resized or moved.

set build $::env(ECO_BUILD)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

set patch_nets {}
set used {}
set handle [open $::env(ECO_PATCH) r]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            if {[llength $words] != 2 || [$block findNet [lindex $words 1]] ne "NULL"} {
                error "Patch line $line_number: '$line' needs one new net name"
            }
            odb::dbNet_create $block [lindex $words 1]
            lappend patch_nets [lindex $words 1]
        }
        disconnect - connect {
            lassign $words action inst_name pin net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "Patch line $line_number: no cell $inst_name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "Patch line $line_number: no pin $pin on $inst_name" }
            lappend used $inst_name
            if {$action eq "disconnect"} {
                if {[llength $words] != 3 || [$iterm getNet] eq "NULL"} {
                    error "Patch line $line_number: '$line' must cut a connected pin"
                }
                lappend patch_nets [[$iterm getNet] getName]
                $iterm disconnect
            } else {
                set net [$block findNet $net_name]
                if {[llength $words] != 4 || $net eq "NULL" || [$iterm getNet] ne "NULL"} {
                    error "Patch line $line_number: '$line' must put a free pin on an existing net"
                }
                $iterm connect $net
                lappend patch_nets $net_name
            }
        }
        default { error "Patch line $line_number: can't read '$line'" }
    }
}
close $handle

# Every touched cell keeps its inputs connected, and every patch net one driver
foreach inst_name [lsort -unique $used] {
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "Patch: input [$iterm getMTerm] of $inst_name left open"
        }
    }
}
set patch_nets [lsort -unique $patch_nets]
foreach net_name $patch_nets {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} { error "Patch: net $net_name has $drivers drivers" }
    puts "Patch net $net_name: $loads loads"
}

# Patch nets lose their wiring here and are routed again in the scratch session
foreach net_name $patch_nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set listing [open $build/patch_nets.txt w]
puts $listing [join $patch_nets \n]
close $listing
set listing [open $build/used_spares.txt w]
puts $listing [join [lsearch -all -inline [lsort -unique $used] spare_*] \n]
close $listing
write_def $build/patched.def
puts "Patch: [llength $patch_nets] nets, [llength [lsort -unique $used]] cells touched"
