set signoff_root [expr {[info exists ::env(SIGNOFF_ROOT)] ? $::env(SIGNOFF_ROOT) : "build/signoff"}]
# The top is timed with its delivered SDC, which names the budget references of the final
# layout, and the slice with its own committed one.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : ""}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/own_checks"}]
set slice_copies {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $reports

proc level_file {level args} {
  global signoff_root
  set path [file join $signoff_root $level {*}$args]
  if {![file readable $path]} {
    error "no $path"
  }
  return $path
}

proc corner_libraries {corner} {
  global reports
  set lists [dict create SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS]
  if {![dict exists $lists $corner]} {
    error "corner $corner is not one of SS, TT and FF"
  }
  set libraries {}
  foreach name [list [dict get $lists $corner] SLVT_[dict get $lists $corner] MACRO_LIBS] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set (run from make, which exports it)"
    }
    lappend libraries {*}$::env($name)
  }

  # The ICG's falling arc is conditional on ENA or SE. With either held at 1 by case
  # analysis, OpenSTA drops the arc and the gated registers lose their clock, so the
  # condition is removed in a copy of the library.
  set timed {}
  foreach library $libraries {
    if {[string match *SEQ* [file tail $library]]} {
      set file [open $library]
      set text [read $file]
      close $file
      set count [regsub -all {(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} \
        $text {\1} text]
      if {$count > 0} {
        # Sessions run side by side, so each writes its own file and renames it into place.
        set library [file join $reports liberty [file tail $library]]
        file mkdir [file dirname $library]
        set file [open $library.[pid] w]
        puts -nonewline $file $text
        close $file
        file rename -force $library.[pid] $library
      }
    }
    lappend timed $library
  }
  return $timed
}

# The top's SPEF goes first. Each slice SPEF joins the slice's port nets to the top nets
# that drive them, and a top SPEF read later would cut them off at the boundary again.
proc read_parasitics {level corner} {
  global slice_copies
  if {$level eq "sbm_top"} {
    read_spef [level_file sbm_top parasitics $corner.spef]
    foreach copy $slice_copies {
      read_spef -path $copy [level_file sbm_slice parasitics $corner.spef]
    }
  } else {
    read_spef [level_file sbm_slice parasitics $corner.spef]
  }
}

proc load_design {level mode corner} {
  global slice_copies constraints
  set netlists [list [level_file sbm_slice layout final.v]]
  if {$level eq "sbm_top"} {
    lappend netlists [level_file sbm_top layout final.v]
  }
  foreach part [lsort -unique [list sbm_slice $level]] {
    level_file $part parasitics $corner.spef
  }
  set folder [expr {$constraints ne "" ? $constraints : ($level eq "sbm_top" ? "signoff" : "flow/constraints")}]
  set sdc [file join $folder $level.$mode.sdc]
  if {![file readable $sdc]} {
    error "no $sdc"
  }

  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level

  if {$level eq "sbm_top"} {
    foreach copy $slice_copies {
      set instance [get_cells -quiet $copy]
      if {[llength $instance] != 1 || [get_property $instance ref_name] ne "sbm_slice"} {
        error "the top has no $copy of sbm_slice"
      }
      if {[llength [get_cells -quiet $copy/*]] == 0} {
        error "$copy is empty: the slice netlist was not linked into it"
      }
    }
  }

  # The parasitics are read ahead of the SDC, whose at_mean_arrival measures the clock tree,
  # and again after it, because a set_load made after a SPEF is timed wrongly until the
  # SPEF is read again. Timing is brought up to date in between whatever the SDC holds:
  # read twice with no timing between, the slice nets' wire capacitance doubled (20.4 fF
  # against 10.2 fF on a net of u_slice1).
  set ::clock_tree_built 1
  read_parasitics $level $corner
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  worst_slack -max
  read_parasitics $level $corner

  # A SPEF whose names miss the netlist is read with warnings only. Drivers of nets
  # without loads (tied scan inputs, the tree builder's dummy loads) need no parasitics.
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
          $annotation -> bare bare_list partial partial_list]} {
    error "the parasitic annotation report was not understood"
  }
  set missing 0
  set example ""
  foreach name [concat $bare_list $partial_list] {
    if {[driven_loads $name] > 0} {
      incr missing
      if {$example eq ""} {
        set example $name
      }
    }
  }
  if {$missing > 0} {
    error "$missing drivers of loaded nets lack all or part of their parasitics, $example first"
  }
}

proc driven_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    incr loads [[$pins next] is_load]
  }
  $pins finish
  return $loads
}
