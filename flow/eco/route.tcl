# Routes the patch nets alone; every other wire is special wiring in this scratch design
set build $::env(ECO_BUILD)
set_thread_count $::env(ECO_THREADS)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $build/scratch.def
lassign $::env(ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$top

global_route -allow_congestion -verbose
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
if {[file exists $build/route_drc.rpt] && [file size $build/route_drc.rpt]} {
    error "ECO route: router violations in $build/route_drc.rpt"
}
write_def $build/routed.def
