source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] budget_reference.tcl]

# The top's closing ECO on the hold swap's database: chains of buffers on the long nets
# near the slew limit, a keep-out along the notch's edges for the router, and a route of
# the whole block (eco_close_route.tcl). The threshold swaps on its extracted wires follow
# (eco_swap.tcl).
if {$level ne "sbm_top"} {
  error "the closing ECO is the top's"
}
read_stage eco_hold
set names [file join [file dirname [info script]] net_names.tcl]
source $names
rename_clashing_nets

# timing on the routed wires
# The hold swap changed no wire, so the patch's extraction stands. The parasitics go in
# ahead of the SDC, whose at_mean_arrival measures the tree, and again after it, since a
# set_load made after a SPEF is timed wrongly until the SPEF is read again.
read_corners
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file join $build eco_slew.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::scan_stitched 1
set ::env(SDC_FUNC) [mean_reference_sdc $::env(SDC_FUNC) [file join $build eco_close.func.sdc]]
set_timing_environment
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco_close: clk budgets from [chosen_reference clk], pclk budgets from [chosen_reference pclk]"
report_worst_slack -max
report_worst_slack -min
report_tns

set original [dict create]
foreach inst [[block] getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# chains on long nets near the slew limit
# Each whole-block route moves the long nets between the slices and the top column: the
# patch's route of run r33 left 8 pins over 320 ps at SS, up to 448.9 ps, behind drivers of
# BUFx10 to BUFx16f at 170 to 240 um, where its chains were 80 um apart. Here a net with a
# pin over 290 ps at SS and its late loads 60 um or more from its driver gets a chain of
# buffers at most 65 um apart, along whichever L-shaped path from the driver to those loads
# has each chain point on a row (within 10 um along the path). A slice output that leaves
# along the channel between u_slice0 and u_slice3, which has no rows, takes the same chain
# from the row nearest its driver, or one buffer halfway along it, and a buffer on that
# row too where the row is more than 40 um from the driver. With a threshold of
# 240 ps and buffers 50 um apart (510 buffers, most of them where the channels meet the top
# column), the global route was still removing overflow after 40 minutes and was stopped.
set slew_threshold 290.0
set chain_buffer BUFx6f_ASAP7_75t_L
set chain_step 65.0
set chain_shortest 60.0
set entry_reach 40.0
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

proc centre_um {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the point at distance d along the path a -> corner -> b
proc path_at {a corner b d} {
  lassign $a ax ay
  lassign $corner cx cy
  lassign $b bx by
  set first [expr {abs($cx - $ax) + abs($cy - $ay)}]
  if {$d <= $first} {
    set f [expr {$first > 0 ? $d / $first : 0}]
    return [list [expr {$ax + ($cx - $ax) * $f}] [expr {$ay + ($cy - $ay) * $f}]]
  }
  set second [expr {abs($bx - $cx) + abs($by - $cy)}]
  set f [expr {$second > 0 ? ($d - $first) / $second : 0}]
  return [list [expr {$cx + ($bx - $cx) * $f}] [expr {$cy + ($by - $cy) * $f}]]
}

proc chain_points {a b step} {
  global row_boxes
  lassign $a ax ay
  lassign $b bx by
  set length [expr {abs($bx - $ax) + abs($by - $ay)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
      set d0 [expr {$k * $length / ($count + 1)}]
      set found ""
      foreach shift {0 2 -2 4 -4 6 -6 8 -8 10 -10} {
        set d [expr {$d0 + $shift}]
        if {$d <= 0 || $d >= $length} {
          continue
        }
        lassign [path_at $a $corner $b $d] x y
        if {[row_distance $row_boxes [dbu $x] [dbu $y]] == 0} {
          set found [list $x $y]
          break
        }
      }
      if {$found eq ""} {
        break
      }
      lappend points $found
    }
    if {[llength $points] == $count} {
      return $points
    }
  }
  return ""
}

# the point on a row nearest to a
proc nearest_row_point {a} {
  global row_boxes
  lassign $a ax ay
  set best ""
  set best_d -1
  foreach box $row_boxes {
    set x [expr {min(max([dbu $ax], [$box xMin]), [$box xMax])}]
    set y [expr {min(max([dbu $ay], [$box yMin]), [$box yMax])}]
    set d [expr {abs($x - [dbu $ax]) + abs($y - [dbu $ay])}]
    if {$best_d < 0 || $d < $best_d} {
      set best [list [um $x] [um $y]]
      set best_d $d
    }
  }
  return $best
}

# The slow corner is the first defined, so slew_max reads the slow slews.
set late [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew <= $slew_threshold} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  dict lappend late [[$iterm getNet] getName] $pin
}
puts "eco_close: [dict size $late] nets with a pin over $slew_threshold ps"
set chain_count 0
dict for {net_name pins} $late {
  set net [[block] findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "eco_close: $net_name has no driving cell, no chain"
    continue
  }
  set a [centre_um $driver]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [centre_um [sta::sta_to_db_pin $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set b [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  if {$length < $chain_shortest} {
    puts "eco_close: $net_name, [format %.1f $worst] ps, [format %.0f $length] um from its driver to its late loads, no chain"
    continue
  }
  set points [chain_points $a $b $chain_step]
  if {$points eq ""} {
    set entry [nearest_row_point $a]
    set rest [expr {abs([lindex $b 0] - [lindex $entry 0]) + abs([lindex $b 1] - [lindex $entry 1])}]
    set points [chain_points $entry $b [expr {min($chain_step, $rest / 2.0 + 0.1)}]]
    if {$points eq ""} {
      puts "eco_close: $net_name, [format %.0f $length] um, no path on rows from [format %.1f [lindex $entry 0]],\
        [format %.1f [lindex $entry 1]] um"
      continue
    }
    set reach [expr {abs([lindex $entry 0] - [lindex $a 0]) + abs([lindex $entry 1] - [lindex $a 1])}]
    if {$reach > $entry_reach} {
      set points [linsert $points 0 $entry]
    }
  }
  set loads $pins
  foreach point [lreverse $points] {
    insert_buffer -buffer_cell $chain_buffer -load_pins $loads -location $point \
      -buffer_name close_slew_$chain_count -net_name close_slew_net_$chain_count
    # insert_buffer appends a number to the name, so the new buffer is found as the driver
    # of the loads' new net.
    set buffer ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match close_slew_* [$buffer getName]]} {
      error "the chain buffer in front of [get_full_name [lindex $loads 0]] is not found"
    }
    set loads [get_pins [$buffer getName]/A]
    incr chain_count
  }
  puts "eco_close: $net_name, [format %.1f $worst] ps, [format %.0f $length] um, [llength $points] chain buffers"
}
puts "eco_close: $chain_count chain buffers"
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min

# legalize the new cells only
set locked {}
set added {}
foreach inst [[block] getInsts] {
  if {![dict exists $original [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco_close: [llength $added] cells legalized"

# keep-out along the notch
# The patch's route of run r33 left one marker, net11908's M2 end 13 nm from the notch's
# obstruction at its west edge, where runs r23 to r31 left markers of the same kind. A
# 0.1 um guard strip runs along each inner edge of the notch on every layer that has no
# port there (the decoder ports sit on M4 and M6 on the west edge, on M3, M5 and M7 on the
# south edge), and the route script takes the strips out again, so that a wire the router
# leaves too close to a strip still stands clear of the notch.
set die [[block] getDieArea]
set notch_x [snap_down [expr {[um [$die dx]] / 2.0}] $block_grid]
set notch_y [snap_down [expr {[um [$die dy]] / 2.0}] $row_height]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set strip 0.1
set keepouts {}
foreach layer {M2 M3 M5 M7} {
  lappend keepouts [list $layer [dbu [expr {$notch_x - $strip}]] [dbu $notch_y] [dbu $notch_x] [dbu $die_y]]
}
foreach layer {M2 M4 M6} {
  lappend keepouts [list $layer [dbu $notch_x] [dbu [expr {$notch_y - $strip}]] [dbu $die_x] [dbu $notch_y]]
}
foreach keepout $keepouts {
  lassign $keepout layer x1 y1 x2 y2
  odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}
set file [open [file join $build eco_close_keepouts.txt] w]
puts $file [join $keepouts "\n"]
close $file
puts "eco_close: notch at [format %.3f $notch_x], [format %.3f $notch_y] um, [llength $keepouts] guard strips"

# route the whole block again
# A local route of the touched nets stopped with DRT-1231 in each of five attempts at the
# top (eco.tcl), so the whole block is routed again from a new global route with the
# patch's settings.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$::env(TOP_TOP_LAYER) 0.0
set_global_routing_layer_adjustment M8 1.0
set count 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco_close: the wires of $count nets taken out"
pin_access
# Overflow that 20 rounds don't remove stops the stage rather than leave it to the detailed route.
global_route -congestion_report_file [file join $build eco_close_congestion.rpt] \
  -congestion_iterations 20
write_db [file join $build eco_close_place.odb]

# detailed route, in a session of its own
set route_script [file join [file dirname [info script]] eco_close_route.tcl]
exec openroad -exit -no_init -threads $::env(ROUTE_THREADS) -log [file join $build eco_close_route.log] \
  $route_script >@ stdout 2>@ stderr
