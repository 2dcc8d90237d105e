source [file join [file dirname [info script]] common.tcl]

read_stage eco_place
source [file join [file dirname [info script]] net_names.tcl]

# every signal wire, at the top or after an earlier attempt stopped (eco.tcl)
set retry_file [file join $build eco_retry_nets.txt]
if {[file exists $retry_file]} {
  set count 0
  foreach net [[block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: $count nets routed again from their guides"
}

# detailed route
# The top routes the whole block again and stops after nine passes: in run r22 this route
# went from 23,638 violations to 31 in five passes and to 17 in the seventh, and stayed at
# 17 through the twelfth, as the full route had stayed at 23 from its fifth pass on. What
# is left goes to sign-off's routing check.
set_thread_count $::env(ROUTE_THREADS)
set top_layer [expr {$level eq "sbm_slice" ? $::env(SLICE_TOP_LAYER) : $::env(TOP_TOP_LAYER)}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set passes [expr {$level eq "sbm_top" ? 8 : 64}]
detailed_route -output_drc [file join $build eco_drc.rpt] -droute_end_iter $passes -verbose 1
set violations [detailed_route_num_drvs]
write_db [file join $build eco.odb]

# timing after the patch
read_corners
set ::clock_tree_built 1
set ::scan_stitched 1
set_timing_environment
set_propagated_clock [all_clocks]
rename_clashing_nets
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $build eco.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set report [file join $build eco_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
set file [open $report a]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sbm_slice"] -filter "name == clk"] {
  puts $file "slice clock pin [get_full_name $pin]: slew [format %.1f [get_property $pin slew_max]] ps at SS"
}
close $file
report_tns >> $report
report_check_types -max_slew -violators >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_worst_slack -max
report_worst_slack -min
if {$violations > 0} {
  puts "eco: $violations routing violations remain after the patch"
  if {$level eq "sbm_slice"} {
    error "$violations routing violations remain after the patch"
  }
}
