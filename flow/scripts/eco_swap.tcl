source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] budget_reference.tcl]
source [file join [file dirname [info script]] slvt.tcl]

# Threshold swaps on the closing ECO's extracted wires. A swap keeps the footprint and the
# metal, so no wire changes and the extraction stands.
if {$level ne "sbm_top"} {
  error "the closing swaps are the top's"
}
read_stage eco_close
source [file join [file dirname [info script]] net_names.tcl]
rename_clashing_nets

read_corners
read_slvt {slow fast}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file join $build eco_close.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::scan_stitched 1
set ::env(SDC_FUNC) [mean_reference_sdc $::env(SDC_FUNC) [file join $build eco_swap.func.sdc]]
set_timing_environment
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco_swap: clk budgets from [chosen_reference clk], pclk budgets from [chosen_reference pclk]"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# one step faster, regular to low and low to super-low, and the reverse
proc faster_master {name} {
  foreach {from to} {R L L SL} {
    if {[regexp "^(.*)_ASAP7_75t_$from\$" $name -> base]} {
      return ${base}_ASAP7_75t_$to
    }
  }
  return ""
}

proc slower_master {name} {
  foreach {from to} {SL L L R} {
    if {[regexp "^(.*)_ASAP7_75t_$from\$" $name -> base]} {
      return ${base}_ASAP7_75t_$to
    }
  }
  return ""
}

proc has_cell {name} {
  return [expr {$name ne "" && [llength [get_lib_cells -quiet */$name]] > 0}]
}

# setup
# The low threshold is spent on the slowest paths (run r33: u_slice0/comb_done[1] to
# translate_ready, -8.0 ps, all low-threshold cells), so a cell on a path short of setup
# steps one threshold down, regular to low or low to super-low, where its output keeps
# 15 ps of hold. The walk back stops at the launching register, a memory, a slice or a port.
set setup_margin 5.0
set swap_hold 15.0
set faster_count 0
set masters [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set candidates {}
  foreach end $ends {
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[get_property $pin is_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
        lappend candidates [list $pin [$pin instance] [faster_master [[$inst getMaster] getName]]]
      }
    }
  }
  set picked [dict create]
  foreach entry $candidates {
    lassign $entry pin instance faster
    set hold [get_property $pin slack_min]
    if {($hold eq "INF" || $hold >= $swap_hold) && [has_cell $faster]} {
      dict set picked $instance $faster
    }
  }
  if {[dict size $picked] == 0} {
    puts "eco_swap: setup round $round, [llength $ends] endpoints below $setup_margin ps and no cell to swap"
    break
  }
  dict for {instance faster} $picked {
    replace_cell $instance [lindex [get_lib_cells */$faster] 0]
    dict incr masters $faster
  }
  incr faster_count [dict size $picked]
  puts "eco_swap: setup round $round, [llength $ends] endpoints below $setup_margin ps,\
    [dict size $picked] cells one threshold down"
}
puts "eco_swap: $faster_count cells one threshold down for setup: $masters"
report_worst_slack -max
report_worst_slack -min

# slew
# A driver of a net over the slew limit steps one threshold down where its output keeps
# 15 ps of hold.
set violators [file join $build eco_swap_slew_violators.rpt]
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
    if {![[$inst getMaster] isBlock]} {
      dict set drivers [$inst getName] [list $driver [$driver instance] [faster_master [[$inst getMaster] getName]]]
    }
  }
}
set slew_swapped 0
dict for {name entry} $drivers {
  lassign $entry driver instance faster
  set hold [get_property $driver slack_min]
  if {($hold eq "INF" || $hold >= $swap_hold) && [has_cell $faster]} {
    replace_cell $instance [lindex [get_lib_cells */$faster] 0]
    incr slew_swapped
  }
}
puts "eco_swap: [sta::max_slew_violation_count] pins over the slew limit after $slew_swapped drivers of\
  [dict size $drivers] on such nets stepped one threshold down"

# hold
# A cell on a path short of hold steps one threshold up, super-low to low or low to
# regular, where its output keeps 25 ps of setup; on each path the cell with the most room
# goes first. The launching register is a candidate too, for scan paths from one register
# straight into the next.
set hold_margin 2.0
set setup_room 25.0
set slower_count 0
set masters [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  # The path objects go stale at the first setup query, so the cells are gathered first.
  set paths {}
  foreach end $ends {
    set cells {}
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[get_property $pin is_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
        lappend cells [list $pin [$pin instance] [slower_master [[$inst getMaster] getName]]]
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        break
      }
    }
    lappend paths $cells
  }
  set picked [dict create]
  foreach cells $paths {
    set best ""
    set best_room $setup_room
    foreach entry $cells {
      lassign $entry pin instance slower
      if {[dict exists $picked $instance]} {
        set best ""
        break
      }
      set setup [get_property $pin slack_max]
      if {($setup eq "INF" || $setup >= $best_room) && [has_cell $slower]} {
        set best [list $instance $slower]
        set best_room [expr {$setup eq "INF" ? 1e9 : $setup}]
      }
    }
    if {$best ne ""} {
      dict set picked {*}$best
    }
  }
  if {[dict size $picked] == 0} {
    puts "eco_swap: hold round $round, [llength $ends] endpoints below $hold_margin ps and no cell to swap"
    break
  }
  dict for {instance slower} $picked {
    replace_cell $instance [lindex [get_lib_cells */$slower] 0]
    dict incr masters $slower
  }
  incr slower_count [dict size $picked]
  puts "eco_swap: hold round $round, [llength $ends] endpoints below $hold_margin ps,\
    [dict size $picked] cells one threshold up"
}
puts "eco_swap: $slower_count cells one threshold up for hold: $masters"
write_db [file join $build eco_swap.odb]

set report [file join $build eco_swap_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
puts [exec cat $report | head -8]
