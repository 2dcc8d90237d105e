source [file join [file dirname [info script]] read_level.tcl]

set slice_database [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/sbm_slice/final.odb"}]
set top_database [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/sbm_top/final.odb"}]

# plan
set plan_slice 53.0
set slice_tolerance 2.0
set plan_outline 98784.0
set plan_slices 71552.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc square_microns {block width height} {
  set unit [$block getDbUnitsPerMicron]
  return [expr {double($width) * $height / $unit / $unit}]
}

# Fill, decap and antenna cells are left out of the used area.
proc used_area {block} {
  set area [dict create cells 0.0 memories 0.0 slices 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set kind [expr {![$master isBlock] ? "cells" : [$master getName] eq "sbm_slice" ? "slices" : "memories"}]
    dict set area $kind [expr {[dict get $area $kind] + \
      [square_microns $block [$master getWidth] [$master getHeight]]}]
  }
  return $area
}

# slice
if {[catch {read_level sbm_slice $slice_database} block]} {
  fail "utilization, sbm_slice: can't run: $block"
} else {
  set core [$block getCoreArea]
  set core_area [square_microns $block [$core dx] [$core dy]]
  set area [used_area $block]
  set used [expr {[dict get $area cells] + [dict get $area memories]}]
  if {$core_area <= 0.0 || $used <= 0.0} {
    fail "utilization, sbm_slice: can't run: the core or its cells have no area"
  } else {
    set utilization [expr {100.0 * $used / $core_area}]
    set line [format "utilization, sbm_slice: %.1f%% (plan %.0f%% within %.0f points, %.0f of %.0f um2)" \
      $utilization $plan_slice $slice_tolerance $used $core_area]
    if {abs($utilization - $plan_slice) <= $slice_tolerance} {
      puts "ok $line"
    } else {
      fail $line
    }
  }
}

# top
# The L is measured from the die polygon. Its figures are reported against the plan's
# outline and are not judged.
if {[catch {read_level sbm_top $top_database} block]} {
  fail "outline, sbm_top: can't run: $block"
} else {
  set points [[$block getDieAreaPolygon] getPoints]
  set twice 0.0
  for {set i 0} {$i < [$points size]} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % [$points size]}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  set outline [expr {abs([square_microns $block $twice 1]) / 2.0}]
  set area [used_area $block]
  if {[$points size] < 4 || $outline <= 0.0} {
    fail "outline, sbm_top: can't run: the die has no outline"
  } elseif {[dict get $area slices] <= 0.0} {
    fail "outline, sbm_top: can't run: the top places no sbm_slice"
  } else {
    set slices [dict get $area slices]
    set own [expr {[dict get $area cells] + [dict get $area memories]}]
    puts [format "info outline, sbm_top: %.0f um2 (plan %.0f um2)" \
      $outline $plan_outline]
    puts [format "info utilization, sbm_top, L outline: %.1f%% (cells, taps, SRAMs and slices,\
      plan %.1f%% for the slices alone)" [expr {100.0 * ($own + $slices) / $outline}] \
      [expr {100.0 * $plan_slices / $plan_outline}]]
    puts [format "info utilization, sbm_top, outside the slices: %.1f%% (%.0f um2 of cells, taps and SRAMs\
      in %.0f um2)" [expr {100.0 * $own / ($outline - $slices)}] $own [expr {$outline - $slices}]]
  }
}

exit [expr {$failures > 0}]
