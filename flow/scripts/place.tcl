source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage pdn
read_timing slow
set_timing_environment

set top_layer [expr {$level eq "sbm_slice" ? $::env(SLICE_TOP_LAYER) : $::env(TOP_TOP_LAYER)}]
if {$level eq "sbm_slice"} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
} else {
  # M8 without capacity keeps M7 open over the slices in the router's estimate (see groute.tcl).
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M8 1.0
}

# global placement
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
stitch_scan_chains
set ::scan_stitched 1
set_timing_environment

# port buffers
# Each data port gets a buffer of its own, which sign-off asks for at every port that
# switches; repair_design alone left 9 slice inputs on logic (run r10). The clock port
# is left to the tree.
buffer_ports -inputs -outputs

# electrical repair and legalisation
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report [file join $build place_timing.rpt]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns
report_wns
report_design_area

write_db [file join $build place.odb]
write_def [file join $build place.def]

# picture of the placed layout
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
if {$level eq "sbm_top"} {
  lappend lefs [file join $slice_build sbm_slice.lef]
}
exec $python [file join [file dirname [info script]] picture.py] \
  [file join $build place.def] [file join $build place.png] {*}[lmap lef $lefs {file normalize $lef}]
