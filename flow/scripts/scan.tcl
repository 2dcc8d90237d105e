# chains of each level: clock port, then the scan port bits of its chains
set scan_chains [dict create \
  sbm_slice {clk {0 1}} \
  sbm_top {clk {0 1} pclk {2}}]

# scan twins
# SDFH has two more pins than DFFHQN, which swapMaster refuses, so each flop is
# rebuilt on its twin under the same name with the same connections.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
      continue
    }
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "$master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    incr swapped
  }

  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# clock port behind a net, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {set net [[$driver findITerm CLK] getNet]}
      BUF* {set net [[$driver findITerm A] getNet]}
      default {return {}}
    }
  }
  return {}
}

# A chain ends on a flop that the synchronous reset clears, so that scan_out is known
# after reset. Yosys names such flops $_SDFF_, or $_SDFFE_ with an enable, and a valid bit
# is preferred, since other reset flops may load unknown data right after reset. An
# $_SDFFE_ name also marks any clear that waits for an enable, so those come last. A chain
# never ends on a synchronizer's first stage, because scan_out would carry a possibly
# metastable value out of the block.
proc chain_end {chain} {
  set stages [lmap flop $chain {regexp {meta|stage\\?\[0\\?\]} [$flop getName]}]
  foreach pattern {{valid[^.]*\$_SDFFE?_} {\$_SDFF_} {\$_SDFFE_} {}} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      if {![lindex $stages $index] && [regexp $pattern [[lindex $chain $index] getName]]} {
        return $index
      }
    }
  }
  error "a chain holds synchronizer stages alone"
}

# Flops are taken in bands across the placement, alternating in direction. The band
# height keeps the hop along a band about as long as the step between bands.
proc serpentine {flops} {
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
  set height [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
  set row [ord::microns_to_dbu 0.27]
  set band [expr {max($row, int(sqrt(2.0 * $width * $height / [llength $flops]) / $row) * $row)}]

  set keyed {}
  foreach point $points {
    lassign $point flop x y
    set index [expr {($y - [lindex $ys 0]) / $band}]
    lappend keyed [list $flop $index [expr {$index % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 2 $keyed]
  return [lmap point [lsort -integer -index 1 $ordered] {lindex $point 0}]
}

# Drop a port from its constant and remove the tie and buffers left without loads.
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq {} || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc stitch_scan_chains {} {
  global level scan_chains
  set block [ord::get_db_block]
  set chains [dict get $scan_chains $level]
  set enable [port_net $block scan_en]

  # flops by clock domain
  set domains [dict create]
  foreach clock [dict keys $chains] {
    dict set domains $clock {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
      error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
  }

  dict for {clock bits} $chains {
    if {[llength [dict get $domains $clock]] < [llength $bits]} {
      error "too few scan flops on $clock for [llength $bits] chains (flops are swapped at floorplan)"
    }
    set flops [serpentine [dict get $domains $clock]]
    set count [llength $bits]
    set start 0
    foreach bit $bits {
      set length [expr {([llength $flops] - $start) / $count}]
      incr count -1
      set chain [lrange $flops $start [expr {$start + $length - 1}]]
      incr start $length

      set index [chain_end $chain]
      set moved [lindex $chain $index]
      lset chain $index [lindex $chain end]
      lset chain end $moved

      set net [port_net $block scan_in\[$bit\]]
      foreach flop $chain {
        [$flop findITerm SI] connect $net
        [$flop findITerm SE] connect $enable
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set net [$output getNet]
      }
      set out [$block findBTerm scan_out\[$bit\]]
      release_port $out
      $out connect $net
      puts "scan: chain $bit on $clock, [llength $chain] flops, scan_in\[$bit\] to scan_out\[$bit\],\
        ending on [$moved getName]"
    }
  }
}
