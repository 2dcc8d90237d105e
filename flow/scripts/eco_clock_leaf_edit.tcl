source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] budget_reference.tcl]
source [file join [file dirname [info script]] slvt.tcl]

# One round of the clock leaf repair (eco_clock_leaf.tcl runs it), or its check.
# It reads a routed database and its extracted wires and measures the slew at every register
# clock pin at TT, the corner of the sign-off's clock slew limit. In an edit round, each
# clock net with a register clock pin over the round's threshold is split in two: its loads
# fall into two groups by place (2-means), the driver keeps the group nearer to it and
# stands at the centre of that group's bounding box, and a copy of the driver, on the same
# input nets, drives the other group from the centre of its box. A load far from the rest,
# whose wire set its slew, then has a driver near it, and every load stays one stage below
# the same parent, so the arrivals move by a few picoseconds only. From the second round on,
# a net whose driver's own clock input is over the threshold is split as well. The new and moved cells are legalized
# with every other cell held, and the nets they touch lose their wires and get new guides
# for the local route.
#
# CLOCK_LEAF_IN      database to read
# CLOCK_LEAF_SPEF    its extracted wires
# CLOCK_LEAF_MODE    edit or check
# CLOCK_LEAF_SDC     func or shift (the mode whose clocks are measured)
# CLOCK_LEAF_LIMIT   ps; in an edit round the threshold, in a check the limit
# CLOCK_LEAF_ROUND   round number, for the names of new cells and nets
# CLOCK_LEAF_OUT     (edit) legalized database with the new guides
# CLOCK_LEAF_NETS    (edit) names of the nets that lose their wires, one a line; empty when
#                    no pin is over the threshold
# CLOCK_LEAF_RESULT  file that gets the worst slew, the pins over the limit and the count

foreach name {IN SPEF MODE SDC LIMIT ROUND RESULT} {
  if {![info exists ::env(CLOCK_LEAF_$name)]} {
    error "CLOCK_LEAF_$name is not set"
  }
}
set mode $::env(CLOCK_LEAF_MODE)
if {$mode ni {edit check}} {
  error "CLOCK_LEAF_MODE is $mode, not edit or check"
}
set limit $::env(CLOCK_LEAF_LIMIT)
set round $::env(CLOCK_LEAF_ROUND)

read_db $::env(CLOCK_LEAF_IN)
source [file join [file dirname [info script]] net_names.tcl]
rename_clashing_nets

read_timing typical
set has_slvt 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      set has_slvt 1
      break
    }
  }
}
if {$has_slvt} {
  read_slvt {typical}
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set spef $::env(CLOCK_LEAF_SPEF)
read_spef $spef
set ::clock_tree_built 1
set sdc $::env(SDC_[string toupper $::env(CLOCK_LEAF_SDC)])
if {$level eq "sbm_top"} {
  set sdc [mean_reference_sdc $sdc [file join $build eco_clock_leaf.$::env(CLOCK_LEAF_SDC).sdc]]
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# register clock pins
# The slices' clock pins are left out: sign-off counts them as no register.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  error "no register clock pin found"
}

# the timer's pin of a database pin, found by its exact name
proc iterm_pin {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin [$iterm getName]"
  }
  return $pin
}

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  return $slew
}

proc measure {} {
  global clock_pins limit
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $clock_pins {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew [sta::sta_to_db_pin $pin]]
    }
  }
  return [list $worst $worst_pin [lsort -real -decreasing -index 1 $over]]
}

proc write_result {worst worst_pin over extra} {
  global clock_pins
  set file [open $::env(CLOCK_LEAF_RESULT) w]
  puts $file "worst [format %.2f $worst] $worst_pin"
  puts $file "pins [llength $clock_pins]"
  puts $file "over [llength $over]"
  foreach entry $over {
    puts $file "pin [lindex $entry 0] [format %.2f [lindex $entry 1]]"
  }
  puts -nonewline $file $extra
  close $file
}

lassign [measure] worst worst_pin over
puts "eco_clock_leaf: $::env(CLOCK_LEAF_SDC) mode, worst register clock slew at TT\
  [format %.1f $worst] ps at $worst_pin, [llength $over] of [llength $clock_pins] pins over $limit ps"
foreach entry $over {
  puts [format "eco_clock_leaf:   %s %.1f ps" {*}[lrange $entry 0 1]]
}

if {$mode eq "check"} {
  write_result $worst $worst_pin $over ""
  exit
}
foreach name {OUT NETS} {
  if {![info exists ::env(CLOCK_LEAF_$name)]} {
    error "CLOCK_LEAF_$name is not set"
  }
}
set nets_file [open $::env(CLOCK_LEAF_NETS) w]
if {[llength $over] == 0} {
  close $nets_file
  write_result $worst $worst_pin $over ""
  puts "eco_clock_leaf: no register clock pin over $limit ps, nothing to split"
  exit
}

# the nets to split
proc driver_iterm {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "[$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# the clock input of a cell that drives a clock net: the input pin whose net is a clock net
proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] clock inputs"
  }
  return [lindex $inputs 0]
}

set split [dict create]
foreach entry $over {
  set net [[lindex $entry 2] getNet]
  # After the first round, up the tree while the driver's clock input is over the
  # threshold as well: the leaf was split once and its pin is still over.
  while {$net ne "NULL" && ![dict exists $split [$net getName]]} {
    set driver [driver_iterm $net]
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      error "[$net getName] is driven by [$inst getName], which the repair cannot copy"
    }
    dict set split [$net getName] $net
    set input [clock_input $inst]
    if {$round == 1 || [pin_slew [iterm_pin $input]] <= $limit} {
      break
    }
    set net [$input getNet]
  }
}

# edits, inside the global router's incremental session so that the changed nets get guides
set top_layer [expr {$level eq "sbm_top" ? $::env(TOP_TOP_LAYER) : $::env(SLICE_TOP_LAYER)}]
if {$level eq "sbm_top"} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4-$top_layer 0.0
  set_global_routing_layer_adjustment M8 1.0
} else {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}
global_route -start_incremental

set row_boxes [lmap row [[block] getRows] {$row getBBox}]

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}

# the lower-left corner for a cell of this width, on a row, nearest the given centre
proc row_origin {point master} {
  global row_boxes
  lassign $point px py
  set width [$master getWidth]
  set best ""
  set best_d -1
  foreach box $row_boxes {
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set x [expr {min(max($px - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set y [$box yMin]
    set d [expr {abs($x + $width / 2 - $px) + abs($y + ([$box yMax] - [$box yMin]) / 2 - $py)}]
    if {$best_d < 0 || $d < $best_d} {
      set best [list $x $y]
      set best_d $d
    }
  }
  return $best
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the centre of the loads' bounding box, where a driver is nearest the farthest load
proc box_centre {iterms} {
  set xs [lmap iterm $iterms {lindex [centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [centre $iterm] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc farthest {iterms point} {
  set best ""
  set best_d -1
  foreach iterm $iterms {
    set d [distance [centre $iterm] $point]
    if {$d > $best_d} {
      set best $iterm
      set best_d $d
    }
  }
  return $best
}

# Two groups of loads by 2-means on their places, seeded with the load farthest from the
# driver and the load farthest from that one. The group whose centre is nearer the driver
# comes first.
proc two_groups {loads here} {
  set seed_a [centre [farthest $loads $here]]
  set seed_b [centre [farthest $loads $seed_a]]
  set centres [list $seed_a $seed_b]
  set groups {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set a {}
    set b {}
    foreach iterm $loads {
      set point [centre $iterm]
      if {[distance $point [lindex $centres 0]] <= [distance $point [lindex $centres 1]]} {
        lappend a $iterm
      } else {
        lappend b $iterm
      }
    }
    if {[llength $a] == 0 || [llength $b] == 0} {
      error "the loads of a net fell into one group"
    }
    if {[list $a $b] eq $groups} {
      break
    }
    set groups [list $a $b]
    set centres [list [mean_point $a] [mean_point $b]]
  }
  lassign $groups a b
  if {[distance [box_centre $a] $here] <= [distance [box_centre $b] $here]} {
    return [list $a $b]
  }
  return [list $b $a]
}

set original [dict create]
foreach inst [[block] getInsts] {
  dict set original [$inst getName] 1
}
set changed [dict create]
set moved {}
set count 0
set log ""
dict for {name net} $split {
  set driver [driver_iterm $net]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    error "$name has [llength $loads] load, and a net with one load cannot be split"
  }
  # two groups by place (2-means from the load farthest from the driver and the load
  # farthest from that one), so that a load far from the rest gets a driver near it
  set here [centre $driver]
  lassign [two_groups $loads $here] keep give
  set worst_before [tcl::mathfunc::max {*}[lmap iterm $loads {pin_slew [iterm_pin $iterm]}]]

  # the copy, on the driver's input nets
  set copy_name clock_leaf_eco${round}_$count
  set copy [odb::dbInst_create [block] $master $copy_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      dict set changed [[$iterm getNet] getName] 1
    }
  }
  set new_net [odb::dbNet_create [block] clock_leaf_eco${round}_net$count]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach iterm $give {
    $iterm disconnect
    $iterm connect $new_net
  }
  dict set changed $name 1
  dict set changed [$new_net getName] 1

  # each driver at the centre of its half
  lassign [row_origin [box_centre $give] $master] x y
  $copy setOrient R0
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  # A driver that the flow has fixed keeps its place.
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lassign [row_origin [box_centre $keep] $master] x y
    $inst setLocation $x $y
    lappend moved $inst
  }
  append log "split $name [$master getName] [llength $keep] [llength $give] [format %.2f $worst_before]\n"
  puts "eco_clock_leaf: $name ([$master getName], [llength $loads] loads, [format %.1f $worst_before] ps):\
    [llength $keep] loads kept by [$inst getName], [llength $give] to $copy_name"
  incr count
}
global_connect

# legalize the new and moved cells only
set locked {}
set moved_names [lmap inst $moved {$inst getName}]
foreach inst [[block] getInsts] {
  if {![dict exists $original [$inst getName]] || [$inst getName] in $moved_names} {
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

# the changed nets lose their wires and get guides
set nets {}
foreach name [lsort [dict keys $changed]] {
  set net [[block] findNet $name]
  lappend nets $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set unguided 0
foreach net $nets {
  if {[llength [$net getGuides]] == 0} {
    puts "eco_clock_leaf: [$net getName] has no route guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided nets to route have no route guides"
}
puts "eco_clock_leaf: $count nets split, the wires of [llength $nets] nets taken out"
puts $nets_file [join [lsort [dict keys $changed]] "\n"]
close $nets_file
write_db $::env(CLOCK_LEAF_OUT)
write_result $worst $worst_pin $over $log
