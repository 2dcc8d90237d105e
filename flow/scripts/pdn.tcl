source [file join [file dirname [info script]] common.tcl]

read_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The M6 straps run from edge to edge of the slice and are its supply pins, so the top's
# M7 straps land on them wherever the slice sits under the bump array.
if {$level eq "sbm_slice"} {
  define_pdn_grid -name core -voltage_domains Core -pins M6
} else {
  define_pdn_grid -name core -voltage_domains Core
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# upper grid
# M7 lands on the slice M6 pins, M8 spreads the bump current east and west, and M9
# runs under the bump columns. The cut pitches keep V6 and V8 arrays at the spacing
# that the rule deck wants, which pdngen's own arrays break.
if {$level eq "sbm_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 4.8 -offset 0.4
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 4.8 -offset 0.4
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name slices -macro -cells sbm_slice -voltage_domains Core
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
}

# memories
# The fakerams have their supply on horizontal M4 bars across the whole macro. M5
# straps over each macro pick up every bar and meet the M6 straps above.
# The halo is 2.0 um at the sides: at 2.16 um it cut the core's VDD M5 strap 2.15 um
# west of the east memories, over their clock buffers, which then drew through 5 um of
# rail (run r10: 0.717% against 0.7% of VDD drop at memory_clock_buffer_3).
# The top's two memories get M5 straps five times as dense. At 5.4 um the owner table,
# 8.4 um wide, had two straps a rail, and its supply node read 1.94% of VDD against the
# top's 1.7% while the grid around it read 0.5% (run r13).
set memory_pitch [expr {$level eq "sbm_top" ? 1.08 : 5.4}]
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -voltage_domains Core -halo {2.0 2.16 2.0 2.16}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_pitch -offset 2.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# pins clear of the straps
# The floorplan puts the top's pins on tracks evenly along their edges, and some land on
# or beside a strap of their own layer (run r21: shorts and spacing markers at the
# west-edge dm_ pins on M6 and at the south-edge pins on M5 and M7). Such a pin moves to
# the nearest track within 5 um with two free tracks between it and any strap or block and
# one between it and any other pin of its layer, over the pin and the first 3 um of its
# track. The south channel holds 240 pins in 11.7 um, where some find no such track.
proc strap_boxes {layer_name} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc pin_window {rect vertical position clearance} {
  lassign $rect x0 y0 x1 y1
  set reach [dbu 3.0]
  if {$vertical} {
    set half [expr {($x1 - $x0) / 2 + $clearance}]
    return [list [expr {$position - $half}] [expr {$y0 - $reach}] [expr {$position + $half}] [expr {$y1 + $reach}]]
  }
  set half [expr {($y1 - $y0) / 2 + $clearance}]
  return [list [expr {$x0 - $reach}] [expr {$position - $half}] [expr {$x1 + $reach}] [expr {$position + $half}]]
}

proc overlaps_any {window boxes} {
  lassign $window ax0 ay0 ax1 ay1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      return 1
    }
  }
  return 0
}

if {$level eq "sbm_top"} {
  set pins {}
  set taken [dict create]
  foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend pins [list [$term getName] $layer_name $rect]
        dict lappend taken $layer_name $rect
      }
    }
  }
  # A pin moved along the south edge must stay in its channel, clear of the slices.
  set blocks {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set reach [dbu 5.0]
  set moved 0
  set crowded {}
  set straps_of [dict create]
  foreach pin $pins {
    lassign $pin name layer_name rect
    if {![dict exists $straps_of $layer_name]} {
      dict set straps_of $layer_name [strap_boxes $layer_name]
    }
    set straps [dict get $straps_of $layer_name]
    if {[llength $straps] == 0} {
      continue
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set clearance [expr {2 * ([lindex $tracks 1] - [lindex $tracks 0])}]
    lassign $rect x0 y0 x1 y1
    set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {![overlaps_any [pin_window $rect $vertical $centre $clearance] $straps]} {
      continue
    }

    set others [lsearch -all -inline -not -exact [dict get $taken $layer_name] $rect]
    set candidates {}
    foreach track $tracks {
      if {abs($track - $centre) <= $reach} {
        lappend candidates [list [expr {abs($track - $centre)}] $track]
      }
    }
    set candidates [lsort -real -index 0 $candidates]
    set best ""
    foreach candidate $candidates {
      set track [lindex $candidate 1]
      if {![overlaps_any [pin_window $rect $vertical $track $clearance] [concat $straps $blocks]] &&
          ![overlaps_any [pin_window $rect $vertical $track [expr {$clearance / 2}]] $others]} {
        set best $track
        break
      }
    }
    if {$best eq ""} {
      lappend crowded [list $layer_name $vertical [expr {$vertical ? $y0 : $x0}] $centre $clearance]
      continue
    }
    if {$vertical} {
      set new_rect [list [expr {$x0 + $best - $centre}] $y0 [expr {$x1 + $best - $centre}] $y1]
      set location [list [um $best] [um [expr {($y0 + $y1) / 2}]]]
    } else {
      set new_rect [list $x0 [expr {$y0 + $best - $centre}] $x1 [expr {$y1 + $best - $centre}]]
      set location [list [um [expr {($x0 + $x1) / 2}]] [um $best]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size [list [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]] -placed_status
    dict set taken $layer_name [concat $others [list $new_rect]]
    puts [format "pdn: %s moved %.3f um along its edge, clear of the %s straps" \
      $name [um [expr {$best - $centre}]] $layer_name]
    incr moved
  }
  puts "pdn: $moved pins moved clear of the straps"

  # crowded channels
  # Where a pin finds no clear track nearby, every pin of its layer between the same two
  # blocks on that edge is spread again, in its order, over the tracks clear of the straps
  # and the blocks.
  set stayed 0
  set done {}
  foreach entry $crowded {
    lassign $entry layer_name vertical edge centre clearance
    set low -1
    set high [expr {1 << 40}]
    foreach box $blocks {
      lassign $box bx0 by0 bx1 by1
      set b0 [expr {$vertical ? $bx0 : $by0}]
      set b1 [expr {$vertical ? $bx1 : $by1}]
      if {$b1 <= $centre && $b1 > $low} {
        set low $b1
      }
      if {$b0 >= $centre && $b0 < $high} {
        set high $b0
      }
    }
    if {[list $layer_name $edge $low] in $done} {
      continue
    }
    lappend done [list $layer_name $edge $low]
    set group {}
    foreach term [[block] getBTerms] {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          set position [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
          if {[[$box getTechLayer] getName] eq $layer_name && $position > $low && $position < $high &&
              ($vertical ? [$box yMin] : [$box xMin]) == $edge} {
            lappend group [list $position [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set free {}
    set rect [lrange [lindex $group 0] 2 5]
    foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
      if {$track > $low && $track < $high &&
          ![overlaps_any [pin_window $rect $vertical $track $clearance] \
            [concat [dict get $straps_of $layer_name] $blocks]]} {
        lappend free $track
      }
    }
    set count [llength $group]
    if {[llength $free] < $count} {
      puts "pdn: $count $layer_name pins between [um $low] and [um $high] um have [llength $free] clear tracks and stay"
      incr stayed $count
      continue
    }
    set index 0
    foreach pin [lsort -real -index 0 $group] {
      lassign $pin position name x0 y0 x1 y1
      set track [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
      if {$vertical} {
        set location [list [um $track] [um [expr {($y0 + $y1) / 2}]]]
      } else {
        set location [list [um [expr {($x0 + $x1) / 2}]] [um $track]]
      }
      place_pin -pin_name $name -layer $layer_name -location $location \
        -pin_size [list [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]] -placed_status
      incr index
    }
    puts "pdn: $count $layer_name pins between [um $low] and [um $high] um spread over [llength $free] clear tracks"
  }
  puts "pdn: $stayed pins left beside a strap"
}

# M7 along the slices' edges
# A slice's M6 supply straps run to its east and west edges, where its obstruction ends,
# with nothing of it above M6. The detailed route of run r22 dropped vias from M7 onto M6
# on the last tracks inside u_slice3's east edge and on the track beside u_slice1's west
# edge, and left 11 M6 shorts against the slice's straps. M7 is closed over a strip 1 um
# wide inside each slice edge that faces the spine or another block, and over the track
# on that edge. The global router already takes M7 over a slice as blocked.
if {$level eq "sbm_top"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set die [[block] getDieArea]
  set strips 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "sbm_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] > [$die xMin]} {
      odb::dbObstruction_create [block] $m7 [expr {[$box xMin] - [dbu 0.01]}] [$box yMin] \
        [expr {[$box xMin] + [dbu 1.0]}] [$box yMax]
      incr strips
    }
    if {[$box xMax] < [$die xMax]} {
      odb::dbObstruction_create [block] $m7 [expr {[$box xMax] - [dbu 1.0]}] [$box yMin] \
        [expr {[$box xMax] + [dbu 0.01]}] [$box yMax]
      incr strips
    }
  }
  puts "pdn: M7 closed along $strips slice edges"
}

# bump array
# Bumps sit on a square lattice from the block origin, VDD on even columns and VSS on
# odd ones, and those over the die belong to the block. Each feeds the M9 straps of its
# net under a 16 um pad, at three points along each strap. The points are written for
# the IR check to read as its sources.
proc inside_die {x y} {
  set points [[[block] getDieAreaPolygon] getPoints]
  set count [$points size]
  set inside 0
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    set xi [um [[$points get $i] getX]]
    set yi [um [[$points get $i] getY]]
    set xj [um [[$points get $j] getX]]
    set yj [um [[$points get $j] getY]]
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

if {$level eq "sbm_top"} {
  set pitch $::env(BUMP_PITCH_UM)
  set pad_half 8.0
  set die [[block] getDieArea]
  set sources [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [$box yMin]] [um [$box yMax]]
        }
      }
    }
    dict set straps_of $net_name $straps
  }
  set bumps 0
  for {set column 0} {$column * $pitch <= [um [$die xMax]]} {incr column} {
    set net_name [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    for {set row 0} {$row * $pitch <= [um [$die yMax]]} {incr row} {
      set bump_x [expr {$column * $pitch}]
      set bump_y [expr {$row * $pitch}]
      # a bump on the west or south edge counts, half its pad lies on the die
      if {![inside_die [expr {$bump_x + 0.001}] [expr {$bump_y + 0.001}]]} {
        continue
      }
      incr bumps
      foreach {strap_x low high} [dict get $straps_of $net_name] {
        if {abs($strap_x - $bump_x) > $pad_half} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          set point_y [expr {$bump_y + $offset}]
          if {$point_y >= $low && $point_y <= $high} {
            dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  set file [open [file join $build power_sources.toml] w]
  puts $file "# generated by flow/scripts/pdn.tcl from the top's grid and the bump array (make sources)"
  puts $file "\[power.sources\]"
  foreach net_name {VDD VSS} {
    puts $file "$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
  }
  close $file
  puts [format "%d bumps, feed points VDD %d, VSS %d" $bumps \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
}

write_db [file join $build pdn.odb]
