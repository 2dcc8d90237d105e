source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] restitch.tcl]

read_stage place
read_corners
set ::scan_stitched 1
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
if {$level eq "sbm_top"} {
  source [file join [file dirname [info script]] clock_top.tcl]
} else {
  # Leaves of 20 sinks over 40 um reached 61 ps of slew at TT at the far register, over
  # the 60 ps limit, mostly in the leaf wire. Clusters of 16 over 30 um took it to 47 ps.
  clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -repair_clock_nets -dont_use_dummy_load
}

# Each memory gets a clock buffer of its own beside its clock pin, fed from the net that
# drives the leaf buffer of the nearest register that shared its net before the tree. In the
# slice the feed is taken two levels further up the register tree: fed at the leaf, a bank's
# edge came 50 to 80 ps after the registers that launch its write data at FF, and hold repair
# put 4,529 buffers in front of wd_in. Setup repair recovers what the earlier edge costs the
# address and control inputs at SS. At the top the walk would climb through the balance's
# delay buffers and clock the page map and owner table early, so they stay on the leaf's net.
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt_tag]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_tag]
set index 0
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
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq ""} {
    error "leaf net [$leaf_net getName] has no driver"
  }
  set feed_net [[$leaf_driver findITerm A] getNet]
  if {$level eq "sbm_slice"} {
    foreach step {1 2} {
      set branch_driver [driver_of $feed_net]
      if {$branch_driver eq "" || ![string match BUF* [[[$branch_driver getInst] getMaster] getName]]} {
        error "clock net [$feed_net getName] has no buffer above it"
      }
      set feed_net [[[$branch_driver getInst] findITerm A] getNet]
    }
  }

  # The feed net is a branch of the register tree. Its driver gets a buffer of its own
  # for the memory beside it, so that the wire across the slice to the memory loads that
  # buffer and not the branch. Hung on the branch directly, the two top memories' wires
  # (44 fF) held the three leaves below it 55 ps behind the mean at SS, and those leaves
  # clock most of the port registers (run r10: port skew 71 ps against 47 ps).
  set feed_driver ""
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed_driver [$iterm getInst]
    }
  }
  if {$feed_driver eq ""} {
    error "clock net [$feed_net getName] has no driving cell"
  }
  lassign [$feed_driver getLocation] feed_x feed_y
  set feed_buffer [odb::dbInst_create [block] $feed_master memory_feed_buffer_$index]
  set feed [odb::dbNet_create [block] memory_feed_$index]
  $feed setSigType CLOCK
  [$feed_buffer findITerm A] connect $feed_net
  [$feed_buffer findITerm Y] connect $feed
  $feed_buffer setLocation $feed_x $feed_y
  $feed_buffer setPlacementStatus PLACED

  set buffer [odb::dbInst_create [block] $memory_buffer memory_clock_buffer_$index]
  set net [odb::dbNet_create [block] memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s through %s and %s, next to %s" [$inst getName] \
    [$feed_net getName] [$feed_buffer getName] [$buffer getName] [$best getName]]
  incr index
}

# scan chains by leaf
restitch_scan_chains
global_connect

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
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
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
