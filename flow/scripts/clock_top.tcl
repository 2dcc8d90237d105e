# The top's tree has a root buffer in the top column beside the junction with the spine,
# a trunk to it from the clk port, and the slices and the top's registers below the root.
# Clock gates then get a delay ahead of them until each gated group, and each slice, sits
# at the latency of the slices' registers.

set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_tag]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_tag]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc place_cell {inst x y} {
  $inst setLocation [dbu [snap_down $x $::site_width]] [dbu [snap_down $y $::row_height]]
  $inst setPlacementStatus PLACED
}

# trunk and root
# The root stands in the top column just north of the first channel, and the trunk climbs
# the spine from the clk port in equal steps.
set clock_net [[[block] findBTerm clk] getNet]
set port_box [[[block] findBTerm clk] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_x 150.0
set root_y 190.0
set trunk_steps 4
set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

set net $clock_net
for {set step 1} {$step <= $trunk_steps} {incr step} {
  set name [expr {$step == $trunk_steps ? "clock_root" : "clock_trunk_$step"}]
  set buffer [odb::dbInst_create [block] $trunk_master $name]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$step == $trunk_steps} {
    place_cell $buffer $root_x $root_y
  } else {
    place_cell $buffer [expr {$port_x - 4.0}] [expr {$root_y * $step / $trunk_steps}]
  }
  lappend trunk_nets [expr {$step == 1 ? $clock_net : $previous}]
  set previous $net
}
set root_net $net

# The top's own sinks hang on one buffer below the root, and each slice on a branch of its
# own. Given to the tree builder, the four slice pins got one shallow tree whose last
# buffers drove 70 um to two pins each, with 107 ps of slew at SS.
set buffer [odb::dbInst_create [block] $trunk_master clock_own]
[$buffer findITerm A] connect $root_net
set own_net [odb::dbNet_create [block] clock_own]
$own_net setSigType CLOCK
[$buffer findITerm Y] connect $own_net
place_cell $buffer $root_x [expr {$root_y + 2.0}]

proc nearest_site {x y} {
  set best {}
  set best_distance -1
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set site_x [expr {min(max($x, [um [$box xMin]]), [um [$box xMax]] - 1.0)}]
    set site_y [um [$box yMin]]
    set step [expr {abs($site_x - $x) + abs($site_y - $y)}]
    if {$best_distance < 0 || $step < $best_distance} {
      set best [list $site_x $site_y]
      set best_distance $step
    }
  }
  return $best
}

# Each branch runs along an L from the root to the row site nearest the slice's pin, north
# first where the pin lies north of the root and west or east first otherwise, with a
# buffer every 60 um or less.
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt_tag]
set branch_ends [dict create]
foreach iterm $loads {
  set slice [$iterm getInst]
  if {[[$slice getMaster] getName] ne "sbm_slice"} {
    continue
  }
  set box [$iterm getBBox]
  lassign [nearest_site [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]] end_x end_y
  if {$end_y > $root_y} {
    set corner [list $root_x $end_y]
  } else {
    set corner [list $end_x $root_y]
  }
  set first [expr {abs([lindex $corner 0] - $root_x) + abs([lindex $corner 1] - $root_y)}]
  set length [expr {$first + abs($end_x - [lindex $corner 0]) + abs($end_y - [lindex $corner 1])}]
  set count [expr {max(1, int(ceil($length / 60.0)))}]

  set net $root_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $first} {
      set fraction [expr {$first > 0 ? $along / $first : 1.0}]
      set x [expr {$root_x + ([lindex $corner 0] - $root_x) * $fraction}]
      set y [expr {$root_y + ([lindex $corner 1] - $root_y) * $fraction}]
    } else {
      set fraction [expr {($along - $first) / ($length - $first)}]
      set x [expr {[lindex $corner 0] + ($end_x - [lindex $corner 0]) * $fraction}]
      set y [expr {[lindex $corner 1] + ($end_y - [lindex $corner 1]) * $fraction}]
    }
    set name clock_branch_[$slice getName]_$index
    set buffer [odb::dbInst_create [block] $branch_master $name]
    [$buffer findITerm A] connect $net
    if {$index == $count} {
      dict set branch_ends [$buffer findITerm A] $slice
    }
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_nets $net
    place_cell $buffer {*}[nearest_site $x $y]
  }
  $iterm disconnect
  $iterm connect $net
  puts [format "clock: branch to %s, %.0f um, %d buffers" [$slice getName] $length $count]
}
foreach iterm $loads {
  if {[[[$iterm getInst] getMaster] getName] ne "sbm_slice"} {
    $iterm disconnect
    $iterm connect $own_net
  }
}

# The trunk and the slice branches are routed at twice the spacing. At twice the width as
# well, their wires met the narrower pins and vias in shapes that are not rectangles, which
# the rule deck flags (run r21: 48 Rect_Only markers on M2 to M5).
lappend trunk_nets $root_net
create_ndr -name clock_trunk -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# far registers of a clock gate
# Registers more than 60 um from their clock gate get a copy of the gate at their centre,
# one copy for each cluster of them within 40 um. In run r21 two registers 150 um from the
# other 268 of their gate hung on a leaf behind a 182 um net, with 195 ps of slew at its
# buffer, and set the latest end of the hierarchy's skew (108.6 ps at SS).
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [um [expr {round($x / [llength $iterms])}]] [um [expr {round($y / [llength $iterms])}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set gate_reach 60.0
set cluster_reach 40.0
set copies 0
foreach gate [[block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_place [centre_of [list [$gate findITerm GCLK]]]
  set near 0
  set far {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[distance [centre_of [list $iterm]] $gate_place] > $gate_reach} {
      lappend far $iterm
    } else {
      incr near
    }
  }
  set clusters {}
  while {[llength $far] > 0} {
    set seed [centre_of [list [lindex $far 0]]]
    set cluster {}
    set rest {}
    foreach iterm $far {
      if {[distance [centre_of [list $iterm]] $seed] <= $cluster_reach} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend clusters $cluster
    set far $rest
  }

  # A gate left with no register of its own moves to its largest cluster.
  if {$near == 0 && [llength $clusters] > 0} {
    set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
    set own [lindex $clusters 0]
    place_cell $gate {*}[nearest_site {*}[centre_of $own]]
    puts [format "clock: %s moves %.0f um to its %d registers" [$gate getName] \
      [distance [centre_of $own] $gate_place] [llength $own]]
    set clusters [lrange $clusters 1 end]
  }

  foreach cluster $clusters {
    set copy [odb::dbInst_create [block] [$gate getMaster] "[$gate getName]_far_$copies"]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set net [odb::dbNet_create [block] "[$gate getName]_far_$copies"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    place_cell $copy {*}[nearest_site {*}[centre_of $cluster]]
    puts [format "clock: %s takes %d registers of %s, %.0f um from it" [$copy getName] \
      [llength $cluster] [$gate getName] [distance [centre_of $cluster] $gate_place]]
    incr copies
  }
}
puts "clock: $copies clock gate copies for far registers"

# tree below the root
# Every net behind a clock gate must be listed, or it gets no tree.
set tree_nets [list clock_own]
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[[block] findBTerm pclk] getNet] getName]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

# The tree builder leaves the clock pin of a clock gate that it cloned unconnected when
# it is given its nets. The clone takes the clock of the gate that it was cloned from.
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
    error "clock gate [$inst getName] has no clock"
  }
  set original [[block] findInst $original_name]
  if {$original eq "NULL"} {
    error "clock gate [$inst getName] has no clock and no original"
  }
  [$inst findITerm CLK] connect [[$original findITerm CLK] getNet]
  puts "clock: [$inst getName] clocked like $original_name"
}

# latency balance
# Groups are the registers behind each clock gate, the registers of each leaf of the top's
# own register tree, and the slices, whose registers sit at the clock pin's arrival plus
# the middle of the insertion that their view gives. Each group but the latest gets
# buffers ahead of its entry pin until it lies within a buffer's delay of the latest. The
# leaves of the register tree are groups of their own because the tree builder left them
# up to 100 ps apart (run r19). The memories are hung on the tree after the
# balance, from the net that feeds a leaf, so they get the leaf's delay.

# The slow view gives the slice's insertion as tables over the clock pin's slew, and the
# middle of the earliest and the latest stands for its registers.
set view [open [file join $slice_build sbm_slice_slow.lib]]
set text [read $view]
close $view
if {![regexp {lu_table_template\(insertion_template\) \{[^\}]*index_1\("([^"]+)"\)} $text -> index] ||
    ![regexp {min_clock_tree_path;\s*cell_rise\(insertion_template\) \{\s*values\("([^"]+)"\)} $text -> early] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(insertion_template\) \{\s*values\("([^"]+)"\)} $text -> late]} {
  error "the slice's slow view gives no clock insertion"
}
set insertion_slews [split [string map {" " ""} $index] ,]
set insertion_middle [lmap a [split [string map {" " ""} $early] ,] b [split [string map {" " ""} $late] ,] {
  expr {($a + $b) / 2.0}
}]

proc slice_insertion {slew} {
  global insertion_slews insertion_middle
  set last [expr {[llength $insertion_slews] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $insertion_slews [expr {$i + 1}]] || $i == $last - 1} {
      set x0 [lindex $insertion_slews $i]
      set x1 [lindex $insertion_slews [expr {$i + 1}]]
      set y0 [lindex $insertion_middle $i]
      set y1 [lindex $insertion_middle [expr {$i + 1}]]
      set t [expr {max(0.0, double($slew - $x0) / ($x1 - $x0))}]
      return [expr {$y0 + ($y1 - $y0) * $t}]
    }
  }
}

# the pin where delay goes in ahead of a register: the clock pin of the clock gate above
# it, or on the top's own register tree the input of its leaf buffer
proc clock_entry {flop} {
  global own_net
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] eq $own_net} {
    return $clock_pin
  }
  set leaf [clock_driver [$clock_pin getNet]]
  set inst [expr {$leaf eq "" ? "" : [$leaf getInst]}]
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq $own_net} {
      return [[$leaf getInst] findITerm A]
    }
    set driver [clock_driver $net]
    set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  }
  error "[$flop getName] is clocked neither from a clock gate nor from clock_own"
}

proc group_latencies {groups slices} {
  estimate_parasitics -placement
  set latencies [dict create]
  dict for {entry flops} $groups {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
    }
    dict set latencies $entry [expr {$sum / [llength $flops]}]
  }
  dict for {entry slice} $slices {
    set pin [get_pins [$slice getName]/clk]
    dict set latencies $entry [expr {[get_property $pin arrival_max_rise] +
      [slice_insertion [get_property $pin slew_max_rise]]}]
  }
  return $latencies
}

proc entry_name {entry} {
  return "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
}

proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [um [expr {round($x / $count)}]] [um [expr {round($y / $count)}]]]
}

# clock slew
# The tree builder's leaves reach clock pins up to 110 um away: two clock gates in the
# gather read 82 ps of slew at TT after global route in run r20, against the limit of
# 60 ps. On a clock net below the trunk with a register's clock pin over the limit at the
# slow corner, all its registers get one buffer at their centre, and clock gates over the
# limit get one at theirs. Slow-corner slew on these wire-bound nets is no less than at TT,
# so this is the stricter test. A buffer takes every register of its net so that no
# register is left on the net above it: the balance puts delay ahead of each register
# group's first buffer, and a group on the net above would then delay this one as well.
# It runs ahead of the balance, which counts the new buffers' delay.
proc repair_clock_slew {limit} {
  global vt_tag
  set master BUFx8_ASAP7_75t_$vt_tag
  estimate_parasitics -placement
  set repaired 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set registers {}
    set register_over 0
    set gates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      set is_register [string match SDFH* $cell]
      if {!$is_register && !([string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      set over [expr {[string is double -strict $slew] && $slew > $limit}]
      if {$is_register} {
        lappend registers $pin
        set register_over [expr {$register_over || $over}]
      } elseif {$over} {
        lappend gates $pin
      }
    }
    foreach loads [list [expr {$register_over ? $registers : {}}] $gates] {
      if {[llength $loads] == 0} {
        continue
      }
      insert_buffer -buffer_cell $master -net [$net getName] -load_pins $loads \
        -location [pins_centre $loads] -buffer_name clock_slew -net_name clock_slew
      incr repaired
    }
  }
  estimate_parasitics -placement
  set left 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      puts [format "clock: %s still at %.1f ps of slew" [get_full_name $pin] $slew]
      incr left
    }
  }
  puts "clock: $repaired buffers for clock slew, $left clock pins still over $limit ps"
}

proc balance_top_clock {} {
  global branch_ends delay_master own_net vt_tag
  set_propagated_clock [all_clocks]

  # The tree builder hangs registers on branch buffers that also drive other buffers. Those
  # registers get a buffer of their own first, so that delay put in ahead of them does not
  # reach the leaves below the same branch, as it did in run r19 (leaves 90 ps late).
  set isolation_master BUFx8_ASAP7_75t_$vt_tag
  set isolated 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $own_net} {
      continue
    }
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [get_pins [$iterm getName]]
      } else {
        incr others
      }
    }
    set driver [clock_driver $net]
    if {[llength $registers] == 0 || $others == 0 || $driver eq "" ||
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # The buffer stands among its registers. Beside the branch buffer, one drove a
    # register 130 um away with 96 ps of slew at TT (run r20).
    insert_buffer -buffer_cell $isolation_master -net [$net getName] -load_pins $registers \
      -location [pins_centre $registers] -buffer_name clock_leaf -net_name clock_leaf
    incr isolated
  }
  puts "clock: $isolated branch nets gave their registers a leaf buffer of their own"
  repair_clock_slew 55.0

  set groups [dict create]
  set slices $branch_ends
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [clock_port [[$inst findITerm CLK] getNet]] eq "clk"} {
      dict lappend groups [clock_entry $inst] $inst
    }
  }

  # The target stays the latest group's first latency. A buffer of the chain gives about
  # 35 ps at SS, so the first round counts 40 ps a buffer and stays short, and later
  # rounds count from the delay that the group's first buffers gave.
  set latencies [group_latencies $groups $slices]
  dict for {entry latency} $latencies {
    puts [format "clock: %-60s %7.1f ps before balance" [entry_name $entry] $latency]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set steps [dict create]
  set counts [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    dict for {entry latency} $latencies {
      set step [expr {[dict exists $steps $entry] ? [dict get $steps $entry] : 40.0}]
      set count [expr {int(($target - $latency) / $step + 0.3)}]
      if {$count <= 0} {
        continue
      }
      set box [$entry getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set pin [get_pins [entry_name $entry]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell [$delay_master getName] -load_pins $pin -location [list $x $y] \
          -buffer_name clock_delay -net_name clock_delay
      }
      dict set counts $entry $count
      incr added $count
    }
    set before $latencies
    set latencies [group_latencies $groups $slices]
    dict for {entry count} $counts {
      set gain [expr {[dict get $latencies $entry] - [dict get $before $entry]}]
      if {$gain > 1.0} {
        dict set steps $entry [expr {$gain / $count}]
      }
    }
    set counts [dict create]
    puts [format "clock: round %d, target %.1f ps, %d delay buffers added" $round $target $added]
    if {$added == 0} {
      break
    }
  }

  dict for {entry latency} $latencies {
    set size [expr {[dict exists $groups $entry] ? [llength [dict get $groups $entry]] : [[dict get $slices $entry] getName]}]
    puts [format "clock: %-60s %7.1f ps (%s)" [entry_name $entry] $latency $size]
  }

  # registers furthest from the target
  set arrivals {}
  dict for {entry flops} $groups {
    foreach flop $flops {
      lappend arrivals [list [get_property [get_pins [$flop getName]/CLK] arrival_max_rise] [$flop getName]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  foreach arrival [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    puts [format "clock: register %-60s %7.1f ps, %+.1f ps from the target" [lindex $arrival 1] \
      [lindex $arrival 0] [expr {[lindex $arrival 0] - $target}]]
  }
}

balance_top_clock
