# Repeaters on long wires
# The electrical repair puts its smallest buffers on a long wire: a buf_1 drove 0.14 pF at a slew of 0.74 ns
# on the reset into tile 0, which missed setup by 0.51 ns in shift mode. Each repeater that it adds is sized
# up to a buffer that drives a wire of that length.
proc size_repeaters {} {
    global repair
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match max_length* [$inst getName]] && [[$inst getMaster] getName] in $repair(weak_buffers)} {
            replace_cell [$inst getName] $repair(repeater)
            incr count
        }
    }
    puts "Repeaters sized up: $count"
}
