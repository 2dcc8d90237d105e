source [file join [file dirname [info script]] common.tcl]

set source $::env(ABSTRACT_SOURCE)
read_stage $source

# Each timing view is written in a session of its own with one corner loaded. With
# both loaded, the fast view takes the slow clock-to-output and hides hold misses at the top.
if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers [file join $build sbm_slice.lef]
  foreach corner {slow fast typical} {
    exec env CORNER=$corner openroad -exit -threads 4 \
      -log [file join $build abstract_$corner.log] [info script] >@ stdout 2>@ stderr
  }
  exit
}

# timing view
# The view is written from a copy of the SDC without set_driving_cell, which would
# otherwise add the clock port's driver to every arc, and without the case analysis on
# scan_en and test_mode, so that the top also finds the shift arcs in it.
set corner $::env(CORNER)
read_timing $corner
source $platform/setRC.tcl

set file [open $::env(SDC_FUNC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set sdc [file join $build abstract.sdc]
set file [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    puts $file $line
  }
}
close $file
read_sdc $sdc

if {$source eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef [file join $build final.spef]
} elseif {$source eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sbm_slice_$corner -cell_name sbm_slice \
  [file join $build sbm_slice_$corner.lib]
