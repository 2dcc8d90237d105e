source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_physical
read_verilog [file join $build synth.v]
link_design $level

# The slice is sized from its cell area, so the flops take their scan twins first.
swap_scan_flops

set tap_master TAPCELL_ASAP7_75t_$vt_tag
set macro_halo 2.16

proc instance_area {blocks} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] == $blocks} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Pins go in the order given, evenly over one stretch of an edge. The side names where
# the die lies: a north edge has the die below it. Each pin is drawn on the track nearest
# its slot, alternating over the layers given.
proc place_pin_row {pins side edge from to layers} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set depth 0.4
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [track_position $layer [expr {$from + ($index + 0.5) * $step}]]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $side {
      north {set location [list $along [expr {$edge - $depth / 2}]]}
      south {set location [list $along [expr {$edge + $depth / 2}]]}
      east  {set location [list [expr {$edge - $depth / 2}] $along]}
      west  {set location [list [expr {$edge + $depth / 2}] $along]}
    }
    if {$side in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc track_position {layer value} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set target [dbu $value]
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return [um $best]
}

# names of a bus, bit 0 first
proc bus_pins {base} {
  set pins {}
  foreach term [[block] getBTerms] {
    set name [$term getName]
    if {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend pins [list $bit $name]
    } elseif {$name eq $base} {
      lappend pins [list 0 $name]
    }
  }
  set names {}
  foreach pin [lsort -integer -index 0 $pins] {
    lappend names [lindex $pin 1]
  }
  return $names
}

proc pins_matching {pattern} {
  set names {}
  foreach term [[block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

if {$level eq "sbm_slice"} {

  # slice size
  # The bank columns set the height. The width gives the target utilization with the
  # taps that tapcell puts into the logic column (about three a row). The core stands
  # two rows inside the die at the south and north edges, so the outer followpin rails
  # keep their vias.
  lassign $::env(SLICE_SIZE_UM) planned_width planned_height
  lassign [master_size fakeram_256x128] bank_width bank_height
  set target [expr {$::env(SLICE_UTILIZATION) / 100.0}]
  set margin [expr {2 * $row_height}]
  set rows [expr {int(($planned_height - 2 * $margin) / $row_height + 1e-6)}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set taps_per_row 3
  set tap_area [expr {$rows * $taps_per_row * [lindex [master_size $tap_master] 0] * $row_height}]
  set fixed_area [expr {[instance_area 0] + [instance_area 1] + $tap_area}]
  set die_width [snap_up [expr {$fixed_area / $target / $core_height}] $block_grid]
  puts [format "slice %.3f x %.3f um (planned %s x %s), cells %.0f um2, macros %.0f um2" \
    $die_width $die_height $planned_width $planned_height [instance_area 0] [instance_area 1]]

  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $margin $die_width [expr {$margin + $core_height}]] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # banks
  # Two columns of two, flush with the side edges. The left column is mirrored so
  # that every bank's pins (left edge, M4) face the logic column. Bank origins are on
  # a 2.16 um grid, which keeps them on rows and their pins on M4 tracks.
  set banks [macro_insts fakeram_256x128]
  if {[llength $banks] != 4} {
    error "expected 4 fakeram_256x128 banks, found [llength $banks]"
  }
  set bank_grid 2.16
  set core_top [expr {$margin + $core_height}]
  set lower_y [snap_up $margin $bank_grid]
  set upper_y [snap_down [expr {$core_top - $bank_height}] $bank_grid]
  set right_x [snap_down [expr {$die_width - $bank_width}] $site_width]
  set places [list \
    [list 0 $lower_y MY] [list 0 $upper_y MY] \
    [list $right_x $lower_y R0] [list $right_x $upper_y R0]]
  foreach bank $banks place $places {
    lassign $place x y orientation
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
    $bank setPlacementStatus FIRM
  }

  # rows and taps
  # The halo takes every row beside a bank, including the gap between the two
  # banks of a column, so no short row is left without a tap.
  tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  # pins
  # All pins sit on the top edge over the logic column, lanes in order from west to
  # east. Each lane's request byte lies beside its result byte, and the narrow
  # control and maintenance buses sit in the middle with the clock.
  set logic_from [expr {$bank_width + $macro_halo + 1.0}]
  set logic_to [expr {$right_x - $macro_halo - 1.0}]
  set lanes {}
  foreach request [bus_pins req_llr] result [bus_pins res_llr] {
    lappend lanes $request $result
  }
  set control {}
  foreach pattern {req_valid req_bank* req_row* req_kind* req_tag* res_valid res_tag*
                   maint_* comb_done* rst cg_open clk scan_en test_mode scan_in* scan_out*
                   bist_* move_written* zero_written*} {
    foreach pin [pins_matching $pattern] {
      if {$pin ni $control && ![string match req_llr* $pin] && ![string match res_llr* $pin]} {
        lappend control $pin
      }
    }
  }
  set half [expr {[llength $lanes] / 2}]
  set order [concat [lrange $lanes 0 [expr {$half - 1}]] $control [lrange $lanes $half end]]
  if {[llength $order] != [llength [[block] getBTerms]]} {
    set missing {}
    foreach term [[block] getBTerms] {
      if {[$term getName] ni $order} {
        lappend missing [$term getName]
      }
    }
    error "pins left out of the slice pin order: $missing"
  }
  place_pin_row $order north $die_height $logic_from $logic_to {M5 M3}

} else {

  # outline from the slice
  # The structure is fixed and the sizes follow the hardened slice: three slices along the
  # south edge and one above the first, 12 um channels, the north strip, and the notch
  # taking the quarter northeast of the centre of the bounding rectangle. The notch stands
  # at half the height, so the north strip also sets the strip under the notch, which
  # carries the buses of u_slice1 and u_slice2 and the dec_ wires west to the hub: a 36 um
  # north strip left it 24 um, where a third of the top's global-route overflow lay (run
  # r12), and 60 um leave it 36 um.
  lassign [master_size sbm_slice] slice_width slice_height
  set channel 12.0
  set north_strip $::env(TOP_NORTH_STRIP_UM)
  set pitch_x [snap_down [expr {$slice_width + $channel}] $block_grid]
  set pitch_y [snap_down [expr {$slice_height + $channel}] $row_height]
  set die_width [expr {2 * $pitch_x + $slice_width}]
  set die_height [snap_up [expr {$pitch_y + $slice_height + $north_strip}] $row_height]
  set notch_x [snap_down [expr {$die_width / 2.0}] $block_grid]
  set notch_y [snap_down [expr {$die_height / 2.0}] $row_height]
  puts [format "top %.3f x %.3f um, notch from (%.3f, %.3f), slice pitch %.3f x %.3f um (planned %s, notch %s)" \
    $die_width $die_height $notch_x $notch_y $pitch_x $pitch_y $::env(TOP_SIZE_UM) $::env(TOP_NOTCH_UM)]

  # The core stands two rows inside the outline, as in the slice.
  set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
    $notch_x $die_height 0 $die_height]
  set margin [expr {2 * $row_height}]
  set east [expr {$die_width - $margin}]
  set north [expr {$die_height - $margin}]
  set core [list $margin $margin $east $margin $east [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $north \
    $margin $north]
  initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # slices
  set slices [macro_insts sbm_slice]
  if {[llength $slices] != 4} {
    error "expected 4 sbm_slice instances, found [llength $slices]"
  }
  # The slices reach the die edges, past the core, which place_macro refuses, so they
  # are placed through the database.
  set places [list [list 0 0] [list $pitch_x 0] [list [expr {2 * $pitch_x}] 0] [list 0 $pitch_y]]
  foreach slice $slices place $places {
    lassign $place x y
    $slice setOrient R0
    $slice setLocation [dbu $x] [dbu $y]
    $slice setPlacementStatus FIRM
  }

  # page map and owner table
  # Both stand against the notch's west edge at the north end of the top column, pins
  # facing the translation and control logic to the west.
  set page_map [macro_insts fakeram_256x128]
  set owner_table [macro_insts fakeram7_256x32]
  if {[llength $page_map] != 1 || [llength $owner_table] != 1} {
    error "expected one page map and one owner table"
  }
  lassign [master_size fakeram_256x128] map_width map_height
  lassign [master_size fakeram7_256x32] owner_width owner_height
  set bank_grid 2.16
  set map_y [snap_down [expr {$die_height - $map_height}] $bank_grid]
  set owner_y [snap_down [expr {$map_y - 2 * $macro_halo - $owner_height}] $bank_grid]
  place_macro -macro_name [[lindex $page_map 0] getName] -orientation R0 -exact \
    -location [list [snap_down [expr {$notch_x - $map_width}] $site_width] $map_y]
  place_macro -macro_name [[lindex $owner_table 0] getName] -orientation R0 -exact \
    -location [list [snap_down [expr {$notch_x - $owner_width}] $site_width] $owner_y]
  foreach macro [concat $page_map $owner_table] {
    $macro setPlacementStatus FIRM
  }

  # spine
  # Every u_slice0 signal runs east through the spine, which has fewer horizontal tracks than
  # wires. It therefore gets no rows as far east as the first channel's east edge, so no cell
  # pins or followpin rails take its M2 tracks. Rows left in the junction with the first
  # channel held 1,427 of the 1,470 routing violations of run r13.
  set spine_east $pitch_x
  set spine_bottom [dbu $slice_height]
  set spine_top [dbu $pitch_y]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top || [$box xMin] >= [dbu $spine_east]} {
      continue
    }
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set first [expr {int(ceil(double([dbu $spine_east]) / $site_dbu))}]
    set sites [expr {([$box xMax] - $first * $site_dbu) / $site_dbu}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create [block] $name $site [expr {$first * $site_dbu}] $y $orient HORIZONTAL $sites $site_dbu
    }
  }

  # rows and taps
  # The keep-out around the slices leaves room over their pin edges for the vias down
  # to the pins, and the channels keep 7 um of rows for repeaters.
  tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  # pins
  # dm_ on the west edge of the north strip, dec_ on both inner edges of the notch next
  # to its corner, and the command, APB, clock, reset and test pins on the south edge
  # under the channel between u_slice0 and u_slice1, where they run north on vertical layers.
  set strip_from [expr {$pitch_y + $slice_height + 0.5}]
  place_pin_row [concat [bus_pins dm_tdata] [bus_pins dm_tuser] [pins_matching dm_t*last] \
    [pins_matching dm_tvalid] [pins_matching dm_tready]] west 0 $strip_from [expr {$die_height - 0.5}] {M4 M6}

  set decoder [concat [bus_pins dec_tdata] [bus_pins dec_tuser] [pins_matching dec_tlast] \
    [pins_matching dec_tvalid] [pins_matching dec_tready]]
  set half [expr {[llength $decoder] / 2}]
  place_pin_row [lrange $decoder 0 [expr {$half - 1}]] north $notch_y \
    [expr {$notch_x + 0.5}] [expr {$notch_x + 40.0}] {M5 M3 M7}
  place_pin_row [lrange $decoder $half end] east $notch_x \
    [expr {$notch_y + 0.5}] [expr {$notch_y + 50.0}] {M4 M6}

  set south {}
  foreach pattern {hc_cmd_* hc_rsp_* apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*} {
    foreach pin [pins_matching $pattern] {
      if {$pin ni $south} {
        lappend south $pin
      }
    }
  }
  place_pin_row $south south 0 [expr {$slice_width + 0.3}] [expr {$pitch_x - 0.3}] {M3 M5 M7}

  foreach term [[block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
      error "top pin [$term getName] has no place"
    }
  }
}

write_db [file join $build floorplan.odb]
write_def [file join $build floorplan.def]
