source [file join [file dirname [info script]] common.tcl]

read_stage groute

# Detailed routing is most of the run time, so it takes more threads than the other stages.
set_thread_count $::env(ROUTE_THREADS)
set top_layer [expr {$level eq "sbm_slice" ? $::env(SLICE_TOP_LAYER) : $::env(TOP_TOP_LAYER)}]
if {![grt::have_routes]} {
  error "the global-route database holds no routes"
}

# detailed route
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc [file join $build route_drc.rpt] -output_maze [file join $build maze.log] \
  -droute_end_iter 64 -verbose 1

write_db [file join $build route.odb]
