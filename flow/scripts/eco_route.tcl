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
# extract_parasitics rewrites every wire of the database that it runs on and drops the
# router's patch shapes, so the routed database is extracted in a session of its own, as
# in eco.tcl. Run r24 extracted here and then wrote the database again after the swap
# below: its routing check read thousands of corner and end-of-line spacing markers where
# the router had left two.
set names [file join [file dirname [info script]] net_names.tcl]
set spef [file join $build eco.spef]
exec openroad -no_init -exit -threads $::env(THREADS) -log [file join $build eco_route_extract.log] << "
  read_db [file join $build eco.odb]
  source $names
  rename_clashing_nets
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
" >@ stdout 2>@ stderr
read_corners
set ::clock_tree_built 1
set ::scan_stitched 1
set_timing_environment
set_propagated_clock [all_clocks]
rename_clashing_nets
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# threshold swap on the routed wires
# Routing the whole block again moves the timing off the ECO's estimate (run r23: +2.2 ps
# estimated, -43.4 ps after the route). A regular-threshold cell on a path short of setup
# at the slow corner takes the low threshold, whose layout differs only in the implant
# layer, so no wire changes and the extracted parasitics stay valid. The walk back along a
# path stops at the launching register, a memory, a slice or a port, so no clock cell
# changes. A cell with less than 15 ps of hold at the fast corner at its output keeps its
# threshold, since the swap speeds it up at every corner.
set swap_margin 3.0
set swap_hold 15.0
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $swap_margin -group_path_count 5000 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  # The path objects go stale at the first hold query, so the cells are gathered first.
  set candidates [dict create]
  foreach end $ends {
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[get_property $pin is_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL"} {
        break
      }
      if {[get_property $pin direction] eq "output" &&
          [regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
        dict set candidates [get_full_name $pin] [list [$inst getName] ${base}_ASAP7_75t_L]
      }
    }
  }
  set picked [dict create]
  dict for {pin_name entry} $candidates {
    lassign $entry name faster
    set hold [get_property [get_pins $pin_name] slack_min]
    if {($hold eq "INF" || $hold >= $swap_hold) && [llength [get_lib_cells -quiet */$faster]] > 0} {
      dict set picked $name $faster
    }
  }
  if {[dict size $picked] == 0} {
    break
  }
  dict for {name faster} $picked {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
  }
  incr swapped [dict size $picked]
  puts "eco: swap round $round, [llength $ends] endpoints below $swap_margin ps,\
    [dict size $picked] cells to the low threshold"
}
puts "eco: $swapped cells to the low threshold on the routed wires"

# slew on the routed wires
# The ECO's slew repair reckons new nets from the global route, and the detailed route
# makes some of them longer (run r25: 13 pins over the limit at SS after the route, the
# worst at 828 ps). A regular-threshold driver of such a net takes the low threshold, which
# drives harder from the same footprint, so no wire changes here either. A driver with less
# than 15 ps of hold at the fast corner at its output keeps its threshold.
set violators [file join $build eco_slew_violators.rpt]
report_check_types -max_slew -violators > $violators
set file [open $violators]
set lines [split [read $file] "\n"]
close $file
set drivers [dict create]
foreach line $lines {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
      dict set drivers [$inst getName] [list [get_full_name $driver] ${base}_ASAP7_75t_L]
    }
  }
}
set slew_swapped 0
dict for {name entry} $drivers {
  lassign $entry pin_name faster
  set hold [get_property [get_pins $pin_name] slack_min]
  if {($hold eq "INF" || $hold >= $swap_hold) && [llength [get_lib_cells -quiet */$faster]] > 0} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    incr slew_swapped
  }
}
puts "eco: [sta::max_slew_violation_count] pins over the slew limit after $slew_swapped drivers of\
  [dict size $drivers] on such nets took the low threshold"
write_db [file join $build eco.odb]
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
