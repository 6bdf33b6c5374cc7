# Gates on the input ports' nets
# From global route on, every gate of a net that reaches an input port has a diode beside it (groute.tcl). A
# later repair that resizes such a gate, into a delay cell for hold say, can legalize it far from its diode:
# on the release 1.1 layout two link input gates stood 240 um from their diodes, at antenna ratios of 168.5
# and 198.6 against the 150 that port nets are held to. So these gates are held while repairs run from global
# route on; hold is then mended behind them.
proc port_load_cells {} {
    global antenna
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $antenna(diode)} {
                lappend names [$inst getName]
            }
        }
    }
    if {![llength $names]} {
        error "port loads: no gate found on the input ports' nets"
    }
    return [get_cells [lmap name [lsort -unique $names] { string map {[ \\[ ] \\]} $name }]]
}

proc hold_port_loads {} {
    set cells [port_load_cells]
    set_dont_touch $cells
    puts "Port loads held: [llength $cells]"
    return $cells
}
