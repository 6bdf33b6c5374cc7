# Reads fill boxes (layer and corners in database units, one a line) into the block as fill
proc insert_fill {block file} {
    set tech [[ord::get_db] getTech]
    set count 0
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
        if {$line eq ""} {
            continue
        }
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $y2 eq ""} {
            close $handle
            error "fill: can't read '$line' in $file"
        }
        odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
        incr count
    }
    close $handle
    return $count
}
