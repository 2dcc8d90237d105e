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
# The top's detailed route stalled at about 1,400 violations from its sixth pass on, at
# eight to ten minutes a pass (run r13), so it stops after six passes and what is left is
# reported.
set passes [expr {$level eq "sbm_slice" ? 64 : 6}]
detailed_route -output_drc [file join $build route_drc.rpt] -output_maze [file join $build maze.log] \
  -droute_end_iter $passes -verbose 1

write_db [file join $build route.odb]
