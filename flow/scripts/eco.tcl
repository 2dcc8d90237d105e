source [file join [file dirname [info script]] common.tcl]

# The top's ECO routes the whole block again from its guides (below), so a detailed route
# ahead of it serves only the parasitics that its repairs read, and those wires are thrown
# away: in runs r23 to r25 that first route took about two hours and moved every net that
# the ECO then routed anew. The top's ECO therefore runs on the global route and reads the
# global route's parasitics, which come from the guides that its own route follows. The
# slice's ECO patches its routed database and keeps the wires that it does not touch.
set source_stage [expr {$level eq "sbm_top" ? "groute" : "route"}]
read_stage $source_stage

# Nets that share a name with an instance take a suffix here and in the extraction's
# session alike, so that the SPEF names them apart (net_names.tcl).
set names [file join [file dirname [info script]] net_names.tcl]
source $names
puts "eco: [rename_clashing_nets] nets renamed"

# parasitics of the routed wires
# extract_parasitics rewrites every wire of the database that it runs on and drops the
# detailed router's patch shapes (about 80,000 on the slice), which the router would then
# repair all over the block. The routed database is therefore extracted in a session of its own.
if {$source_stage eq "route"} {
  set spef [file join $build route.spef]
  exec openroad -no_init -exit -threads $::env(THREADS) -log [file join $build eco_extract.log] << "
    read_db [file join $build route.odb]
    source $names
    rename_clashing_nets
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  " >@ stdout 2>@ stderr
}

read_corners
set ::clock_tree_built 1
set ::scan_stitched 1
set_timing_environment
set_propagated_clock [all_clocks]
# Repair reckons the nets that it makes from the placement's estimate, and every routed net
# from the SPEF read after it. Without the estimate, the nets that repair made had no wire at
# all ([WARNING EST-0027] no estimated parasitics. Using wire load models.), and in run r24 a
# slew-repair buffer within reach of a row read 828 ps at its input once routed. Tried on run
# r24's routed database, the estimate left the routed nets' figures as they were (-39.67 ps
# before repair either way), and repair put in 234 buffers in 243 nets instead of 225 in 248.
if {$source_stage eq "route"} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
}

# supply straps over the owner table
# The owner table stands at the top column's east edge with no VDD strap of M7 over it. Its
# VDD current came down at the strap 2.4 um west of it and ran east on the M6 straps, and its supply node read 1.748% of VDD against the 1.7% of the
# limits, while its VSS node, under a VSS strap, read 1.25% (run r23). M7 straps at 5.4 um
# over the macro, tied to M6 below and M8 above, bring both rails down onto it. The
# signal wires that cross there are all routed again below; their guides stay as they
# were, and the detailed router leaves a guide where a strap stands in it.
if {$level eq "sbm_top"} {
  set_voltage_domain -name Core -power VDD -ground VSS
  define_pdn_grid -name owner_table -macro -instances u_control.u_tables.u_owner_table.u_macro \
    -voltage_domains Core -halo {0 0 0 0}
  add_pdn_stripe -grid owner_table -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid owner_table -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid owner_table -layers {M7 M8}
  pdngen
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# The global router records the edits only while the incremental session is open, so on
# the routed slice it is opened before the first buffer goes in. Otherwise new nets get no
# guides. The top's ECO on its global route uses no incremental session: inside one, every
# parasitic update of repair routed the changed nets again and legalized the whole block
# (25 minutes for the first eleven updates), and the block is routed globally again after
# the legalization instead.
set top_layer [expr {$level eq "sbm_slice" ? $::env(SLICE_TOP_LAYER) : $::env(TOP_TOP_LAYER)}]
if {$level eq "sbm_slice"} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
} else {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M8 1.0
}
# On the top's global route, the router is run again in this session, after the straps
# and with groute.tcl's settings, and repair reads its parasitics. On the routes read from
# the database, every parasitic update of repair routed the changed nets again and
# legalized the whole top, about two minutes each.
if {$source_stage eq "groute"} {
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4-$top_layer 0.0
  set_global_routing_layer_adjustment M8 1.0
  pin_access
  global_route -congestion_report_file [file join $build eco_congestion.rpt] -congestion_iterations 50 \
    -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  # The hold repair below reads the placement's estimate (from the buffer removal on), which
  # read +9.9 ps after it in a first run where these parasitics read -3.1 ps, at the owner
  # table's write data, whose clock comes about 100 ps after the launching registers. The
  # endpoints below its 8 ps margin here are therefore repaired whatever the estimate reads.
  set routed_short {}
  foreach end [find_timing_paths -path_delay min -slack_max 8.0 -group_path_count 10000 \
      -endpoint_path_count 1] {
    lappend routed_short [get_full_name [lindex [[$end path] pins] 0]]
  }
  puts "eco: [llength $routed_short] endpoints below 8 ps of hold on the global route's parasitics"
} else {
  global_route -start_incremental
}
set original [dict create]
foreach inst [[block] getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# input port buffers
# Only the loads that are not buffers get the new buffer, so paths that already start
# at a buffer keep their timing.
set port_buffer BUFx2_ASAP7_75t_L
set count 0
foreach term [[block] getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  if {[llength $loads] == 0 || [llength [get_ports -quiet [$term getName]]] == 0} {
    continue
  }
  set box [$term getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name eco_port_$count -net_name eco_port_net_$count
  puts "eco: eco_port_$count after input port [$term getName], [llength $loads] loads"
  incr count
}

# slew and capacitance
# The routed wires of run r21 left 99 pins over the slew limit at SS, nearly all at the
# inputs of the long-wire buffers that repair put in at global route. Repair here works
# on the extracted wires of the nets that it does not change.
set before_repair [dict create]
foreach inst [[block] getInsts] {
  dict set before_repair [$inst getName] 1
}
# The whole-block route of the top moves nets off the wires that repair sees here: in run
# r23, seven of u_slice0's res_llr nets, 143 to 163 um across, ended at 322 to 351 ps at SS
# after it without a repair buffer. So the top repairs to 20% below the limits, the slice
# to 10%.
set repair_margin [expr {$level eq "sbm_top" ? 20 : 10}]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# Repair puts a net's buffers on its Steiner tree, which runs straight over the slices and
# the spine, where no row stands. In run r22 the legalizer moved three such BUFx2 more than
# 100 um, to the north edge of u_slice3, from where each drove 245 to 291 um of wire round
# the slice, with up to 613 ps of slew after the ECO's route. Run r23 took such buffers out
# again (49 of them), and their nets, 130 to 270 um from the north strip down the top column
# and mostly on M6 and M7, kept up to 508 ps of slew after its route. A buffer that stands
# more than 10 um from every row now moves onto one of the two L-shaped paths from its
# driver to the middle of its loads, to the point that lies on a row and nearest half the
# path's length, within its middle half; that is where such nets run. Only a buffer for
# which neither path has such a point is taken out, and its net is routed as it was.
set row_boxes [lmap row [[block] getRows] {$row getBBox}]
proc row_distance {boxes x y} {
  set best -1
  foreach box $boxes {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {$dx + $dy}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# the rows by their height on the die, for a quick test of a point
set row_pitch [dbu $row_height]
set row_base [lindex [lsort -integer [lmap box $row_boxes {$box yMin}]] 0]
set row_spans [dict create]
foreach box $row_boxes {
  dict lappend row_spans [expr {([$box yMin] - $row_base) / $row_pitch}] [list [$box xMin] [$box xMax]]
}
proc on_row {x y} {
  global row_spans row_base row_pitch
  set key [expr {int(floor(double($y - $row_base) / $row_pitch))}]
  if {![dict exists $row_spans $key]} {
    return 0
  }
  foreach span [dict get $row_spans $key] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the driver's pin and the middle of the loads of a buffer
proc buffer_ends {inst} {
  set driver ""
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [iterm_centre $other]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [bterm_centre $bterm]
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [iterm_centre $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [bterm_centre $bterm]
      }
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list $driver [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]]
}

# the point on a row nearest half of either L-shaped path from a to b, or "" if none lies
# in the middle half of its path
proc path_point {a b} {
  lassign $a ax ay
  lassign $b bx by
  set length [expr {abs($bx - $ax) + abs($by - $ay)}]
  set step [dbu 0.5]
  set best ""
  set best_offset 0
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner cx cy
    set first [expr {abs($cx - $ax) + abs($cy - $ay)}]
    for {set s [expr {$length / 4}]} {$s <= 3 * $length / 4} {incr s $step} {
      if {$s <= $first} {
        set t [expr {$first == 0 ? 0.0 : double($s) / $first}]
        set x [expr {round($ax + ($cx - $ax) * $t)}]
        set y [expr {round($ay + ($cy - $ay) * $t)}]
      } else {
        set rest [expr {$length - $first}]
        set t [expr {$rest == 0 ? 0.0 : double($s - $first) / $rest}]
        set x [expr {round($cx + ($bx - $cx) * $t)}]
        set y [expr {round($cy + ($by - $cy) * $t)}]
      }
      set offset [expr {abs($s - $length / 2)}]
      if {($best eq "" || $offset < $best_offset) && [on_row $x $y]} {
        set best [list $x $y]
        set best_offset $offset
      }
    }
  }
  return $best
}

set misplaced {}
foreach inst [[block] getInsts] {
  if {[dict exists $before_repair [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[row_distance $row_boxes $x $y] > [dbu 10.0]} {
    lappend misplaced [$inst getName]
  }
}

# A buffer whose driver is another misplaced buffer moves after that one.
set pending $misplaced
set unplaced {}
for {set pass 0} {$pass < 8 && [llength $pending] > 0} {incr pass} {
  set waiting {}
  foreach name $pending {
    set inst [[block] findInst $name]
    set upstream 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal] && [[$other getInst] getName] in $pending &&
              [[$other getInst] getName] ne $name} {
            set upstream 1
          }
        }
      }
    }
    if {$upstream && $pass < 7} {
      lappend waiting $name
      continue
    }
    set ends [buffer_ends $inst]
    set point [expr {$ends eq "" ? "" : [path_point {*}$ends]}]
    if {$point eq ""} {
      lappend unplaced $name
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
      [expr {[lindex $point 1] - [$master getHeight] / 2}]
    puts "eco: $name moved to ([format %.1f [um [lindex $point 0]]], [format %.1f [um [lindex $point 1]]])"
  }
  set pending $waiting
}
puts "eco: [llength $misplaced] repair buffers more than 10 um from the rows,\
  [expr {[llength $misplaced] - [llength $unplaced]}] moved onto a row of an L-shaped path"

# On the top's global route, the rest of the ECO reads the placement's estimate. A net that
# loses a buffer keeps a global route that no longer joins its pins, and the router stopped
# on it at the next parasitic update ([ERROR GRT-0267] Net res_llr\[0\] has disconnected
# segments). Every net that the ECO changes is routed globally again with the
# legalization below.
if {$source_stage eq "groute"} {
  estimate_parasitics -placement
}
set merged_nets {}
if {[llength $unplaced] > 0} {
  puts "eco: [llength $unplaced] taken out: [join $unplaced {, }]"
  set kept_nets {}
  foreach name $unplaced {
    foreach iterm [[[block] findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend kept_nets [[$iterm getNet] getName]
      }
    }
  }
  # remove_buffers with an empty or unmatched argument takes out every buffer.
  remove_buffers {*}$unplaced
  # The net that stays gets its wire routed again with the other touched nets.
  foreach name [lsort -unique $kept_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      lappend merged_nets $net
    }
  }
}
report_worst_slack -max

# setup
# Cells on paths short of setup at the slow corner are sized up or moved to the faster
# threshold; no buffer goes in or out, so the routed database changes only where a cell
# grows. In run r21 the worst path (-28.7 ps) ended in two BUFx5 that drove 35 fF each
# across the top.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp
report_worst_slack -max

# hold
# Flat timing reads hold inside the block up to 6 ps worse than the block alone, so the
# fast corner is repaired to 8 ps. A delay buffer goes in front of each short endpoint
# whose setup at the slow corner keeps room for it; the loads of one net share a buffer.
# Where the endpoint has no room, because a long path meets the short one there, the
# buffer goes in front of the first input back along the shortest path that has the room,
# so it delays only the short branch (in run r21, translate_ready: hold -9.2 ps, setup
# 7.4 ps at D, 338 ps two gates back). The HB delay cells are barred with every *xp*
# cell, so the slowest allowed buffer, the regular threshold BUFx2, does the work.
set hold_margin 8.0
set setup_room 30.0
set hold_buffer BUFx2_ASAP7_75t_R

proc branch_pin {endpoint setup_room} {
  set ends [find_timing_paths -path_delay min -to $endpoint]
  if {[llength $ends] == 0} {
    return ""
  }
  # The path's pins run back from the endpoint, through the launching register, into the
  # clock tree: the walk stops at the register, a memory, a slice or a port.
  foreach pin [lrange [[[lindex $ends 0] path] pins] 1 end] {
    if {[get_property $pin is_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL"} {
      break
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup >= $setup_room} {
      return $pin
    }
  }
  return ""
}

# Endpoints named in forced get a buffer even where hold reads met.
proc short_endpoints {hold_margin setup_room {forced {}}} {
  set short [dict create]
  set candidates [all_registers -data_pins]
  set forced_names [dict create]
  foreach name $forced {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      lappend candidates $pin
      dict set forced_names $name 1
    } else {
      puts "eco: endpoint $name not found"
    }
  }
  set seen [dict create]
  foreach pin $candidates {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || ($hold >= $hold_margin && ![dict exists $forced_names $name])} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_room} {
      set branch [branch_pin $pin $setup_room]
      if {$branch eq ""} {
        puts "eco: no room at $name, hold [format %.1f $hold] setup [format %.1f $setup]"
        continue
      }
      puts "eco: $name has no room (hold [format %.1f $hold] setup [format %.1f $setup]),\
        so the buffer goes in front of [get_full_name $branch]"
      set pin $branch
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend short [$net getName] $pin
  }
  return $short
}

for {set round 1} {$round <= 6} {incr round} {
  set forced [expr {$round == 1 && [info exists routed_short] ? $routed_short : {}}]
  set short [short_endpoints $hold_margin $setup_room $forced]
  if {[dict size $short] == 0} {
    break
  }
  puts "eco: round $round, [dict size $short] nets with endpoints below $hold_margin ps"
  dict for {net_name pins} $short {
    insert_buffer -buffer_cell $hold_buffer -load_pins [lsort -unique $pins] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
}
report_worst_slack -max
report_worst_slack -min

# legalize the new and the sized cells only
# A new cell keeps a site free on either side, which leaves the pins of the cells beside
# it their access.
set locked {}
set added {}
set added_names [dict create]
set sized 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name] || [dict get $original $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
    dict set added_names $name 1
    if {[dict exists $original $name]} {
      incr sized
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [expr {[llength $added] - $sized}] cells added, $sized sized"
# get_cells misses the escaped names of the gather's registers, so the padding is set on
# the database's instances.
foreach inst $added {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# reroute the touched nets
# A cell beside a new one can get other pin access, so the nets of the cells in the same
# and the adjacent rows within 2 um of a new cell are routed again as well. Run r21's ECO
# took one hop further along nets of up to 16 pins and rerouted 28,428 nets, whose first
# passes took 35 minutes each, and it still stopped on a pin outside that reach.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

set rows [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc nearby_nets {inst} {
  global rows row_height added_names
  set box [$inst getBBox]
  set margin [dbu 2.0]
  set nets [signal_nets $inst]
  foreach step {-1 0 1} {
    set y [expr {[$box yMin] + $step * [dbu $row_height]}]
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry x_min x_max other
      if {$x_max < [$box xMin] - $margin || $x_min > [$box xMax] + $margin ||
          [dict exists $added_names [$other getName]]} {
        continue
      }
      lappend nets {*}[signal_nets $other]
    }
  }
  return [lsort -unique $nets]
}

set changed_nets {}
foreach inst $added {
  lappend changed_nets {*}[nearby_nets $inst]
}
set changed_nets [lsort -unique [concat $changed_nets $merged_nets]]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $added] cells legalized, [llength $changed_nets] nets rerouted"
# On the top's global route, the whole block is routed globally again once the new cells
# are legal. The router's incremental session crashed there in the legalization
# (grt::GlobalRouter::addDirtyNet from dpl::Opendp::updateDbInstLocations, signal 11),
# after 165 cells had been added outside it.
if {$source_stage eq "groute"} {
  pin_access
  global_route -congestion_report_file [file join $build eco_congestion_final.rpt] \
    -congestion_iterations 50 -allow_congestion
} elseif {$level eq "sbm_slice"} {
  global_route -end_incremental
} else {
  global_route -end_incremental -allow_congestion
}
set unguided 0
foreach net $changed_nets {
  if {[llength [$net getGuides]] == 0} {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts "eco: [$net getName] has no route guides, $pins pins"
    if {$pins > 1} {
      incr unguided
    }
  }
}
if {$unguided > 0} {
  error "$unguided rerouted nets have no route guides"
}
write_db [file join $build eco_place.odb]

# detailed route
# Each attempt runs in a session of its own on the legalized database (eco_route.tcl).
# The router stops with DRT-1231 when a pin lies across the edge of a worker's box with
# all its access points outside it (FlexDR_init.cpp). In the ECO's third pass this hit
# the scan inputs of three registers in runs r21 and r22, on nets routed anew as well as
# on old ones and again after the cell was moved one site, while the full routes of both
# runs never stopped so. After such a stop the next attempt takes out every signal wire
# and routes the whole block again on the global route's guides. The top's incremental
# attempts stopped so each of the five times they ran, so at the top the first attempt
# already routes the whole block on its guides, and there is no second.
set retry_file [file join $build eco_retry_nets.txt]
file delete -force $retry_file
set attempts 2
if {$level eq "sbm_top"} {
  set file [open $retry_file w]
  puts $file "*"
  close $file
  set attempts 1
}
set route_script [file join [file dirname [info script]] eco_route.tcl]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set log [file join $build eco_route_$attempt.log]
  set failed [catch {
    exec openroad -exit -no_init -threads $::env(ROUTE_THREADS) -log $log $route_script >@ stdout 2>@ stderr
  } message]
  if {!$failed} {
    break
  }
  set file [open $log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {[llength $pins] == 0} {
    error "the detailed route stopped: $message"
  }
  puts "eco: attempt $attempt stopped on [lindex $pins 1]"
  set file [open $retry_file w]
  puts $file "*"
  close $file
}
if {$failed} {
  error "the detailed route stopped in each of $attempts attempts"
}
