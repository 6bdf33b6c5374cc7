# Via resistance from the technology LEF
# The platform's wire values give every via a tenth of the LEF's resistance or less, and the sign-off extracts
# with the LEF's. On the platform's values the flow read hold 0.12 ns better than the sign-off on a gated clock
# branch, so the estimates and the extraction both take the LEF's values, set after the platform's.
proc lef_cut_resistance {lef_file} {
    set values {}
    set layer ""
    set cut 0
    set lef [open $lef_file]
    while {[gets $lef line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [lindex $words 1]
                set cut 0
            }
            TYPE {
                set cut [expr {[lindex $words 1] eq "CUT"}]
            }
            RESISTANCE {
                if {$cut && $layer ne "" && [string is double -strict [lindex $words 1]]} {
                    dict set values $layer [lindex $words 1]
                }
            }
            END {
                if {[lindex $words 1] eq $layer} {
                    set layer ""
                }
            }
        }
    }
    close $lef
    return $values
}

proc set_cut_resistance {lef_file} {
    set values [lef_cut_resistance $lef_file]
    if {[dict size $values] == 0} {
        error "no cut layer resistance in $lef_file"
    }
    dict for {layer ohms} $values {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    puts "Via resistance from the LEF: $values"
}
