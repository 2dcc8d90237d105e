set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set slice_build [file join [file dirname $build] sbm_slice]
set vt_tag $::env(PRIMARY_VT_TAG)
set_thread_count 4

# placement grid and tracks
# 0.432 um is the least common multiple of the site width (0.054) and the M3 and M5
# pitches (0.036, 0.048), so a block placed on it keeps its top-edge pins on the top's tracks.
set site_width 0.054
set row_height 0.27
set block_grid 0.432

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc block {} {
  return [ord::get_db_block]
}

proc read_physical {} {
  global level slice_build
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {$level eq "sbm_top"} {
    read_lef [file join $slice_build sbm_slice.lef]
  }
}

proc read_timing {corner} {
  global level slice_build
  set libs [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  if {$level eq "sbm_top"} {
    read_liberty [file join $slice_build sbm_slice_$corner.lib]
  }
}

# Both corners in one session, for repair after the tree. Hold is repaired at the fast
# corner with the slow corner's setup in view.
proc read_corners {} {
  global level slice_build
  define_corners slow fast
  foreach corner {slow fast} {
    set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "sbm_top"} {
      read_liberty -corner $corner [file join $slice_build sbm_slice_$corner.lib]
    }
  }
}

proc read_stage {stage} {
  global build
  read_db [file join $build $stage.odb]
}

proc macro_insts {master_name} {
  set insts [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set insts [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $insts]] {
    lappend sorted [dict get $insts $name]
  }
  return $sorted
}

# Clock wires are estimated on M5, where the tree runs, and not at the platform's
# 51 ohm/um. Once the chains are stitched the flow leaves scan_en and test_mode free,
# so that their nets are buffered and the shift paths get hold repair in the same
# session as the functional ones.
proc set_timing_environment {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc $::env(SDC_FUNC)
  if {[info exists ::scan_stitched] && $::scan_stitched} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    # Both are constant in functional operation, and in shift they have 40% of a 5 ns
    # period. The functional port budget would otherwise make repair chase the scan_en
    # tree to every flop into 377 ps.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
  }
  set_dont_use $::env(DONT_USE_CELLS)
}
