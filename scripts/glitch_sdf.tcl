# Delays of the routed tile at one corner, for a gate-level simulation with delays

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            puts "FAIL: $name: $path is missing"
            exit 1
        }
    }
    return $::env($name)
}

set liberty_files [required GLITCH_LIBERTY]
set database [required GLITCH_DB]
set constraints [required GLITCH_SDC]
set parasitics [required GLITCH_SPEF]
set output $::env(GLITCH_SDF)
set extra_options [expr {[info exists ::env(GLITCH_SDF_OPTIONS)] ? $::env(GLITCH_SDF_OPTIONS) : ""}]

# Design
foreach file $liberty_files {
    read_liberty $file
}
read_db $database
foreach file $constraints {
    read_sdc $file
}
read_spef $parasitics
report_parasitic_annotation

# Delays
write_sdf -include_typ -digits 4 {*}$extra_options $output
puts "wrote $output"
