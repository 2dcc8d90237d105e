set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set_thread_count 4

# plan
set plan_utilization 53.0
set utilization_tolerance 2.0
set plan_top_layer [dict create sbm_slice M6 sbm_top M7]
set plan_supply_layer [dict create sbm_slice M6 sbm_top M9]
set keep_out 2.16
set scan_width [dict create sbm_slice 2 sbm_top 11]

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc note {message} {
  puts "  ok $message"
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  global settings config
  if {![dict exists $settings $name]} {
    fail "$config has no $name"
    return ""
  }
  return [dict get $settings $name]
}

foreach {name expected} [list SLICE_TOP_LAYER [dict get $plan_top_layer sbm_slice] \
                           TOP_TOP_LAYER [dict get $plan_top_layer sbm_top] \
                           TOP_SUPPLY_LAYER [dict get $plan_supply_layer sbm_top] \
                           SLICE_UTILIZATION [expr {int($plan_utilization)}]] {
  set value [setting $name]
  if {$value ne $expected} {
    fail "$config sets $name to '$value', the plan has $expected"
  } else {
    note "$name = $value"
  }
}

# database
if {[file extension $database] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  if {$level eq "sbm_top"} {
    read_lef [file join [file dirname $build] sbm_slice sbm_slice.lef]
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set die [$block getDieArea]

proc insts_of {master_name} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc bbox_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  set m [expr {round($margin * 1000)}]
  return [list [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]]
}

proc describe {box} {
  return [format "(%.3f %.3f %.3f %.3f)" {*}[lmap value $box {um $value}]]
}

# every placed instance
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# macros and keep-outs
set failures_before $failures
set macros {}
set memories [concat [insts_of fakeram_256x128] [insts_of fakeram7_256x32]]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach memory $memories {
  set box [bbox_of $memory]
  set orient [$memory getOrient]
  if {$level eq "sbm_slice"} {
    set expected [expr {[lindex $box 0] + [lindex $box 2] < 2 * $die_centre ? "MY" : "R0"}]
  } else {
    set expected R0
  }
  if {$orient ne $expected} {
    fail "[$memory getName] is $orient, the plan has $expected"
  }
  lassign $box x y
  if {$x % 54 != 0 || $y % 2160 != 0} {
    fail "[$memory getName] at ([um $x], [um $y]) is off the 0.054 x 2.16 um grid"
  }
  if {[$memory getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$memory getName] is [$memory getPlacementStatus], not fixed"
  }
  lappend macros $memory $keep_out
}
set bank_count [dict create sbm_slice {4 0} sbm_top {1 1}]
lassign [dict get $bank_count $level] wide narrow
if {[llength [insts_of fakeram_256x128]] != $wide || [llength [insts_of fakeram7_256x32]] != $narrow} {
  fail "$level has [llength [insts_of fakeram_256x128]] fakeram_256x128 and\
    [llength [insts_of fakeram7_256x32]] fakeram7_256x32, the plan has $wide and $narrow"
}

set slices [insts_of sbm_slice]
if {$level eq "sbm_top"} {
  if {[llength $slices] != 4} {
    fail "the top has [llength $slices] slices, the plan has 4"
  }
  foreach slice $slices {
    if {[$slice getOrient] ne "R0"} {
      fail "[$slice getName] is [$slice getOrient], the plan has R0"
    }
    lappend macros $slice $keep_out
  }
}

# Macros may stand closer than their keep-outs (the two banks of a column do), but
# never overlap, and no standard cell may enter a keep-out.
foreach {first first_halo} $macros {
  foreach {second second_halo} $macros {
    if {[$first getName] < [$second getName] && [overlaps [bbox_of $first] [bbox_of $second]]} {
      fail "[$second getName] overlaps [$first getName]"
    }
  }
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [bbox_of $inst]
  foreach {macro halo} $macros {
    if {[overlaps [grow [bbox_of $macro] $halo] $box]} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] [describe $box] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie within keep-outs"
}
if {$failures == $failures_before} {
  note "[expr {[llength $macros] / 2}] macros, orientation, grid and keep-outs"
}

# utilization
if {$level eq "sbm_slice"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]
  if {abs($utilization - $plan_utilization) > $utilization_tolerance} {
    fail [format "utilization %.1f%%, the plan has %.0f%% within %.0f points" \
      $utilization $plan_utilization $utilization_tolerance]
  } else {
    note [format "utilization %.1f%%" $utilization]
  }
}

# pins
proc pin_box {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# The sides are found from the macros and slices, so they follow the floorplan.
set sides {}
if {$level eq "sbm_slice"} {
  set low [dict create]
  set high [dict create]
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  foreach memory $memories {
    lassign [bbox_of $memory] x0 y0 x1 y1
    if {$x0 + $x1 < 2 * $die_centre} {
      set west_edge [expr {max($west_edge, $x1)}]
    } else {
      set east_edge [expr {min($east_edge, $x0)}]
    }
  }
  lappend sides * "top edge over the logic column" \
    [list $west_edge [$die yMax] $east_edge [$die yMax]]
} elseif {[llength $slices] == 4} {
  lassign [bbox_of [lindex $slices 0]] s0x0 s0y0 s0x1 s0y1
  lassign [bbox_of [lindex $slices 1]] s1x0 s1y0 s1x1 s1y1
  lassign [bbox_of [lindex $slices 3]] s3x0 s3y0 s3x1 s3y1
  set outline [[$block getDieAreaPolygon] getPoints]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  for {set i 0} {$i < [$outline size]} {incr i} {
    set point [$outline get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
        [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
      set notch_x [$point getX]
      set notch_y [$point getY]
    }
  }
  if {$notch_x == [$die xMax]} {
    fail "the top outline has no notch"
  }
  lappend sides dm_* "west edge at the north strip" \
    [list [$die xMin] $s3y1 [$die xMin] [$die yMax]]
  lappend sides dec_* "inner edges of the notch" \
    [list $notch_x $notch_y $notch_x [$die yMax] $notch_x $notch_y [$die xMax] $notch_y]
  lappend sides * "south edge under the channel between u_slice0 and u_slice1" \
    [list $s0x1 [$die yMin] $s1x0 [$die yMin]]
}

proc on_segment {box segments} {
  lassign $box x0 y0 x1 y1
  foreach {sx0 sy0 sx1 sy1} $segments {
    if {$sx0 == $sx1} {
      if {($x0 == $sx0 || $x1 == $sx0) && $y0 >= $sy0 && $y1 <= $sy1} {
        return 1
      }
    } elseif {($y0 == $sy0 || $y1 == $sy0) && $x0 >= $sx0 && $x1 <= $sx1} {
      return 1
    }
  }
  return 0
}

set top_layer [dict get $plan_top_layer $level]
set misplaced 0
set pin_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$term getName]
  set box [pin_box $term]
  if {$box eq {}} {
    fail "pin $name has no shape"
    continue
  }
  if {[layer_number [lindex $box 4]] > [layer_number $top_layer]} {
    fail "pin $name is on [lindex $box 4], above $top_layer"
  }
  foreach {pattern side segments} $sides {
    if {[string match $pattern $name]} {
      if {![on_segment [lrange $box 0 3] $segments]} {
        incr misplaced
        if {$misplaced <= 10} {
          fail "pin $name [describe [lrange $box 0 3]] is not on the $side"
        }
      }
      break
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins are off their sides"
}
if {$misplaced == 0} {
  note "$pin_count pins on their sides"
}

# supply layers
set supply_top [dict get $plan_supply_layer $level]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$highest > [layer_number $supply_top]} {
    fail "$net_name has straps above $supply_top"
  } elseif {$highest < [layer_number $supply_top]} {
    fail "$net_name reaches only routing level $highest, the plan has $supply_top"
  }
}

# scan
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "no $port port"
  }
}
set width [dict get $scan_width $level]
set missing_ports 0
for {set bit 0} {$bit < $width} {incr bit} {
  foreach port [list scan_in\[$bit\] scan_out\[$bit\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "no $port port"
      incr missing_ports
    }
  }
}

proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [next_in_chain [$output getNet]]
        }
      }
    }
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  if {$missing_ports == 0} {
    note "scan not inserted yet, the $width scan_in and scan_out ports exist"
  }
} else {
  set chained 0
  for {set bit 0} {$bit < $width} {incr bit} {
    set term [$block findBTerm scan_in\[$bit\]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "scan_in\[$bit\] drives no chain"
      continue
    }
    set step [next_in_chain [$term getNet]]
    set length 0
    while {$step ne {} && [string match *dbInst* $step] && $length <= [llength $scan_flops]} {
      incr length
      set output {}
      foreach iterm [$step getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output [$iterm getNet]
        }
      }
      set step [expr {$output eq {} ? {} : [next_in_chain $output]}]
    }
    if {$step eq {} || ![string match *dbBTerm* $step]} {
      fail "chain from scan_in\[$bit\] ends after $length flops without reaching a scan_out"
    } else {
      note "chain scan_in\[$bit\] to [$step getName], $length flops"
      incr chained $length
    }
  }
  if {$chained != [llength $scan_flops]} {
    fail "[llength $scan_flops] scan flops, $chained of them on chains"
  }
}

puts "check_floorplan $level: $failures failures"
if {$failures > 0} {
  exit 1
}
