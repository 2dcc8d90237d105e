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
set chain_plan [dict create sbm_slice {clk {0 1}} sbm_top {clk {0 1} pclk {2}}]
set chain_balance 1.0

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
for {set bit 0} {$bit < $width} {incr bit} {
  foreach port [list scan_in\[$bit\] scan_out\[$bit\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "no $port port"
    }
  }
}

# chain inputs reached from a net through buffers: flop SI pins, slice scan_in
# pins and scan_out ports
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_in* $pin]} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

# pins other than chain inputs that a net reaches through buffers
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[functional_loads [$output getNet]]
        }
      }
    } elseif {$pin ne "SI" && ![string match scan_in* $pin]} {
      lappend loads "[$inst getName]/$pin"
    }
  }
  return $loads
}

# port behind a pin, through buffers and clock gates
proc driving_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return "nothing"
    }
    switch -regexp [[$driver getMaster] getName] {
      ^ICG {set net [[$driver findITerm CLK] getNet]}
      ^(BUF|INV) {set net [[$driver findITerm A] getNet]}
      default {return [$driver getName]}
    }
  }
  return "nothing"
}

proc describe_load {load} {
  if {$load eq {}} {
    return "nothing"
  }
  if {[string match *dbBTerm* $load]} {
    return [$load getName]
  }
  return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    SDF* {lappend scan_flops $inst}
    DFF* {lappend plain_flops $inst}
  }
}
if {[llength $plain_flops] > 0} {
  fail "flops without a scan input: [llength $plain_flops], [[lindex $plain_flops 0] getName] among them"
}
if {[llength $scan_flops] == 0} {
  fail "no scan flops"
}

set stray_enables 0
foreach flop $scan_flops {
  if {[driving_port [$flop findITerm SE]] ne "scan_en"} {
    incr stray_enables
  }
}
if {$stray_enables > 0} {
  fail "scan flops whose SE is not on scan_en: $stray_enables"
}

# Each chain is walked from its scan_in, one SI pin at a time, to the scan_out of
# the same bit.
set on_chain [dict create]
set lengths [dict create]
dict for {clock bits} [dict get $chain_plan $level] {
  foreach bit $bits {
    set term [$block findBTerm scan_in\[$bit\]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "scan_in\[$bit\] drives no chain"
      continue
    }
    # With scan_en low every scan flop takes D, so a scan_in that reaches only scan inputs
    # has no functional path, which the functional constraints rely on.
    set stray [functional_loads [$term getNet]]
    if {[llength $stray] > 0} {
      fail "scan_in\[$bit\] also drives [llength $stray] functional pins, [lindex $stray 0] among them"
    }
    set chain {}
    set loads [chain_loads [$term getNet]]
    while {[llength $loads] == 1 && [string match *dbITerm* [lindex $loads 0]]} {
      set load [lindex $loads 0]
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "SI" || [dict exists $on_chain [$flop getName]]} {
        break
      }
      dict set on_chain [$flop getName] $bit
      lappend chain $flop
      set loads {}
      foreach output [$flop getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loads [chain_loads [$output getNet]]
        }
      }
    }
    switch [llength $loads] {
      0 {set end "nothing"}
      1 {set end [describe_load [lindex $loads 0]]}
      default {set end "[llength $loads] chain inputs"}
    }
    if {$end ne "scan_out\[$bit\]"} {
      fail "chain from scan_in\[$bit\] reaches $end after [llength $chain] flops, not scan_out\[$bit\]"
      continue
    }
    if {[llength $chain] == 0} {
      fail "scan_in\[$bit\] runs straight to scan_out\[$bit\]"
      continue
    }

    set failures_before $failures
    set clocks [lsort -unique [lmap flop $chain {driving_port [$flop findITerm CLK]}]]
    if {$clocks ne [list $clock]} {
      fail "chain $bit is clocked from [join $clocks {, }], the plan has $clock alone"
    }
    # A synchronizer's first stage may hold a metastable value, which scan_out would
    # carry out of the block.
    set last [[lindex $chain end] getName]
    if {[regexp {meta|stage\\?\[0\\?\]} $last]} {
      fail "chain $bit ends on the synchronizer stage $last"
    }
    dict lappend lengths $clock [llength $chain]
    if {$failures == $failures_before} {
      note "chain $bit on $clock, [llength $chain] flops from scan_in\[$bit\] to scan_out\[$bit\]"
    }
  }
}

dict for {clock counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  if {100.0 * ($longest - $shortest) / $longest > $chain_balance} {
    fail "chains on $clock have [join $counts {, }] flops, not within $chain_balance%"
  }
}
if {[llength $scan_flops] > 0 && [dict size $on_chain] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] of [llength $scan_flops] scan flops are on no chain"
}

# The top passes each slice's chains straight between its ports and the slice's.
set failures_before $failures
foreach slice [expr {$level eq "sbm_top" ? $slices : {}}] {
  regexp {(\d+)$} [$slice getName] -> index
  foreach local {0 1} {
    set bit [expr {3 + 2 * $index + $local}]
    set term [$block findBTerm scan_in\[$bit\]]
    set input [$slice findITerm scan_in\[$local\]]
    set output [$slice findITerm scan_out\[$local\]]
    if {$term eq "NULL" || $input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set loads [expr {[$term getNet] eq "NULL" ? {} : [chain_loads [$term getNet]]}]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $input} {
      fail "scan_in\[$bit\] reaches [join [lmap load $loads {describe_load $load}] {, }], not [$slice getName]/scan_in\[$local\]"
    }
    set loads [expr {[$output getNet] eq "NULL" ? {} : [chain_loads [$output getNet]]}]
    if {[llength $loads] != 1 || [describe_load [lindex $loads 0]] ne "scan_out\[$bit\]"} {
      fail "[$slice getName]/scan_out\[$local\] does not reach scan_out\[$bit\] alone"
    }
  }
}
if {$level eq "sbm_top" && [llength $slices] > 0 && $failures == $failures_before} {
  note "scan_in and scan_out bits 3 to 10 pass straight to the slices' chains"
}

puts "check_floorplan $level: $failures failures"
if {$failures > 0} {
  exit 1
}
