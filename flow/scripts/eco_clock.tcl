source [file join [file dirname [info script]] common.tcl]

# Early registers of the slice's tree
# The register skew of the slice is the spread of the clk arrivals at its registers'
# clock pins at SS, at most 80 ps (Specification, Physical targets). In run r29 it was
# 95.2 ps, and only two of 7,798 registers lay more than 80 ps before the latest one:
# sum_llr[12] at 255.6 ps, alone at the first sink of a gated leaf, and the move table's
# write_slot at 265.4 ps; the next came at 279.0 ps and the latest at 350.8 ps. A register
# that lies more than 72 ps before the latest one (the 80 ps less 8 ps for the new wires)
# gets a buffer of its own in front of its clock pin, on the routed database, and only the
# touched nets are routed again.
if {$level ne "sbm_slice"} {
  error "the clock patch is the slice's"
}
read_stage eco
source [file join [file dirname [info script]] net_names.tcl]
rename_clashing_nets

# latencies at SS on the extracted wires, with the slow corner alone loaded, as the own
# check times them (midway between the early and the late arrival)
define_corners slow
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
set ::scan_stitched 1
set_timing_environment
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef [file join $build eco.spef]

set target 72.0
set clock_buffer BUFx2_ASAP7_75t_$vt_tag

proc register_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $latencies]
}

set latencies [register_latencies]
set latest [lindex $latencies end 0]
puts [format "eco_clock: %d registers, %.1f to %.1f ps" [llength $latencies] \
  [lindex $latencies 0 0] $latest]
set early {}
foreach entry $latencies {
  lassign $entry latency name
  if {$latency >= $latest - $target} {
    break
  }
  lappend early $name
  puts [format "eco_clock: %s at %.1f ps, %.1f ps before the latest" $name $latency [expr {$latest - $latency}]]
}

global_route -start_incremental
set original [dict create]
foreach inst [[block] getInsts] {
  dict set original [$inst getName] 1
}
set count 0
set touched {}
foreach name $early {
  set pin [get_pins $name]
  set db_pin [sta::sta_to_db_pin $pin]
  lappend touched [$db_pin getNet]
  lassign [[$db_pin getInst] getLocation] x y
  insert_buffer -buffer_cell $clock_buffer -load_pins [list $pin] -location [list [um $x] [um $y]] \
    -buffer_name eco_clock_$count -net_name eco_clock_net_$count
  incr count
}

# legalize the new cells only
set locked {}
set added {}
foreach inst [[block] getInsts] {
  if {![dict exists $original [$inst getName]]} {
    lappend added $inst
    dpl::set_padding_inst $inst 1 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The new cells' nets, and those of the cells beside them in the same and the adjacent
# rows within 2 um, lose their wires and are routed again, as in the ECO.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}
set changed $touched
foreach inst $added {
  lappend changed {*}[signal_nets $inst]
  set box [$inst getBBox]
  set margin [dbu 2.0]
  foreach other [[block] getInsts] {
    if {[[$other getMaster] getType] ne "CORE" || [lsearch -exact $added $other] >= 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $margin || [$obox xMin] > [$box xMax] + $margin ||
        abs([$obox yMin] - [$box yMin]) > [dbu $row_height]} {
      continue
    }
    lappend changed {*}[signal_nets $other]
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_clock: [llength $added] buffers, [llength $changed] nets routed again"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-$::env(SLICE_TOP_LAYER) -clock M4-$::env(SLICE_TOP_LAYER)
detailed_route -output_drc [file join $build eco_clock_drc.rpt] -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
write_db [file join $build eco_clock.odb]
if {$violations > 0} {
  error "$violations routing violations remain after the clock patch"
}
