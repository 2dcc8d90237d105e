source [file join [file dirname [info script]] common.tcl]

read_stage place
read_corners
set_timing_environment

set top_layer [expr {$level eq "sbm_slice" ? $::env(SLICE_TOP_LAYER) : $::env(TOP_TOP_LAYER)}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# memory clock pins
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of
# the registers that face them. Their clock pins leave the net here and join a leaf of
# the register tree once it is built.
set memories {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set clock_pin [$inst findITerm clk]
    set registers {}
    foreach iterm [[$clock_pin getNet] getITerms] {
      set register [$iterm getInst]
      if {[string match *DF* [[$register getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $register
      }
    }
    if {[llength $registers] == 0} {
      error "no register shares the clock net of [$inst getName]"
    }
    lappend memories [list $inst $registers]
    $clock_pin disconnect
  }
}

# clock tree
set buffers [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $vt_tag}]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

# Each memory clock pin takes the leaf net of the nearest register that shared its net
# before the tree, so it stays on the same branch of any clock gate.
foreach memory $memories {
  lassign $memory inst registers
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm CLK] getNet]
  [$inst findITerm clk] connect $leaf_net
  puts [format "%s clock pin on %s, %.1f um from %s" [$inst getName] [$leaf_net getName] \
    [um $best_distance] [$best getName]]
}

# timing after the tree
# The SDC is read again with the tree built, so the port budgets count from the mean
# arrival at the registers.
set ::clock_tree_built 1
set_timing_environment
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report [file join $build cts_timing.rpt]
report_clock_skew > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 >> $report
report_tns
report_wns
report_worst_slack -min
report_design_area

write_db [file join $build cts.odb]
