# Scratch session: route the patch nets alone, every other net held as special wiring
#   ECO_LEFS="TECH.lef CELLS.lef" ECO_SCRATCH=scratch.def ECO_ROUTED=routed.def openroad -exit -no_init route_patch.tcl
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set_routing_layers -signal [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "Metal2-Metal4"}]

set started [clock milliseconds]
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ECO_ROUTED).drc.rpt -verbose 1
puts "route_patch: routed in [expr {([clock milliseconds] - $started) / 1000.0}] s"

write_def $::env(ECO_ROUTED)
