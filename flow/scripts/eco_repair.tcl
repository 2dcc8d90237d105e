source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] budget_reference.tcl]
source [file join [file dirname [info script]] slvt.tcl]

# The last slew pins and router markers of the closing ECO, mended on the swaps' database
# with a local route. Only the nets that change, and those that the router's report names,
# lose their wires, and the rest of the block keeps its own.
if {$level ne "sbm_top"} {
  error "the marker and slew repair is the top's"
}
read_stage eco_swap
set names [file join [file dirname [info script]] net_names.tcl]
source $names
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
set ::env(SDC_FUNC) [mean_reference_sdc $::env(SDC_FUNC) [file join $build eco_repair.func.sdc]]
set_timing_environment
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# nets with the route's markers
set file [open [file join $build eco_close_drc.rpt]]
set reroute {}
foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
  lappend reroute $name
}
close $file
puts "eco_repair: [llength [lsort -unique $reroute]] nets with markers: [join [lsort -unique $reroute] {, }]"

# a buffer halfway on each net over 300 ps
# The closing route left 2 pins over 320 ps at SS in run r34 (patch_slew_118140/A at
# 366.8 ps, req_row[21]$_DFF_P_/D at 322.3 ps). Each net with a cell input over 300 ps
# gets one buffer at the row point nearest the middle of its driver and its late loads.
set slew_threshold 300.0
set buffer_cell BUFx6f_ASAP7_75t_L
set row_boxes [lmap row [[block] getRows] {$row getBBox}]

proc centre_um {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_row_point {point} {
  global row_boxes
  lassign $point px py
  set best ""
  set best_d -1
  foreach box $row_boxes {
    set x [expr {min(max([dbu $px], [$box xMin]), [$box xMax])}]
    set y [expr {min(max([dbu $py], [$box yMin]), [$box yMax])}]
    set d [expr {abs($x - [dbu $px]) + abs($y - [dbu $py])}]
    if {$best_d < 0 || $d < $best_d} {
      set best [list [um $x] [um $y]]
      set best_d $d
    }
  }
  return $best
}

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
  if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  dict lappend late [[$iterm getNet] getName] $pin
}

# The global router records the edits only while its incremental session is open, so that
# the new nets get guides.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$::env(TOP_TOP_LAYER) 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
set original [dict create]
foreach inst [[block] getInsts] {
  dict set original [$inst getName] 1
}
set count 0
dict for {net_name pins} $late {
  set net [[block] findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "eco_repair: $net_name has no driving cell"
    continue
  }
  lassign [centre_um $driver] ax ay
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [centre_um [sta::sta_to_db_pin $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set bx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set by [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set point [nearest_row_point [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $point \
    -buffer_name repair_slew_$count -net_name repair_slew_net_$count
  # insert_buffer appends a number to the names, so the new net is found at the loads.
  lappend reroute $net_name [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
  puts "eco_repair: $net_name, [format %.1f $worst] ps, a buffer at [format %.1f [lindex $point 0]],\
    [format %.1f [lindex $point 1]] um"
  incr count
}
puts "eco_repair: $count slew buffers"
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min

# legalize the new cells only
set locked {}
foreach inst [[block] getInsts] {
  if {![dict exists $original [$inst getName]]} {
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

set changed {}
foreach name [lsort -unique $reroute] {
  set net [[block] findNet $name]
  lappend changed $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set unguided 0
foreach net $changed {
  if {[llength [$net getGuides]] == 0} {
    puts "eco_repair: [$net getName] has no route guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided nets to route have no route guides"
}
puts "eco_repair: the wires of [llength $changed] nets taken out"
write_db [file join $build eco_repair_place.odb]
set reroute {}

# local route
# An attempt that stops with DRT-1231 (a pin without access point, on a net that was not
# touched) is run again with that pin's net taken out as well.
set list_file [file join $build eco_repair_nets.txt]
set route_script [file join [file dirname [info script]] eco_repair_route.tcl]
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set file [open $list_file w]
  puts $file [join [lsort -unique $reroute] "\n"]
  close $file
  set log [file join $build eco_repair_route_$attempt.log]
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
    error "the repair route stopped: $message"
  }
  lappend reroute [lindex $pins 1]
  puts "eco_repair: attempt $attempt stopped on [lindex $pins 1], its net joins the list"
}
if {$failed} {
  error "the repair route stopped in each of $attempts attempts"
}
