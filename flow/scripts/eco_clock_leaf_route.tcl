source [file join [file dirname [info script]] common.tcl]

# The local route of one clock leaf repair round (eco_clock_leaf.tcl): the nets that the
# round took the wires of have guides, and the rest of the block keeps its wires.
# CLOCK_LEAF_PLACE   the round's legalized database
# CLOCK_LEAF_EXTRA   nets of pins where an earlier attempt stopped (DRT-1231), one a line
# CLOCK_LEAF_ROUTED  the routed database
# CLOCK_LEAF_DRC     the router's marker report
read_db $::env(CLOCK_LEAF_PLACE)
set file [open $::env(CLOCK_LEAF_EXTRA)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set iterm [[block] findITerm $name]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    error "no net for $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_clock_leaf: the wires of [llength $names] more nets taken out"

set top_layer [expr {$level eq "sbm_top" ? $::env(TOP_TOP_LAYER) : $::env(SLICE_TOP_LAYER)}]
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $::env(CLOCK_LEAF_DRC) -droute_end_iter 8 -verbose 1
set markers [detailed_route_num_drvs]
puts "eco_clock_leaf: $markers routing violations after the route"
write_db $::env(CLOCK_LEAF_ROUTED)
if {$markers > 0} {
  error "the clock leaf route ends with $markers routing violations"
}
