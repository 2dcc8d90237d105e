source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] budget_reference.tcl]
source [file join [file dirname [info script]] slvt.tcl]

# The delivered SDC of the top names the registers that at_mean_arrival chooses in the final
# layout, with all three corners loaded, so that a flat reader counts from the same pins as
# sign-off.
if {$level ne "sbm_top"} {
  error "the budget reference is the top's"
}
read_stage final

define_corners slow typical fast
foreach corner {slow typical fast} {
  set libs [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [file join $slice_build sbm_slice_$corner.lib]
}
read_slvt {slow typical fast}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file join $build final.spef]
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc [mean_reference_sdc $::env(SDC_FUNC) [file join $build reference.func.sdc]]
set_propagated_clock [all_clocks]

set figures {}
foreach clock {clk pclk} {
  set parts {}
  foreach {corner arrival mean} [reference_figures $clock] {
    set name [dict get {slow SS typical TT fast FF} $corner]
    lappend parts [format "%.1f ps against %.1f ps at %s" $arrival $mean $name]
    puts [format "reference: %s at %s, %s" $clock [chosen_reference $clock] [lindex $parts end]]
  }
  lappend figures "$clock [join $parts {, }]"
}
foreach mode {func shift} {
  set source $::env(SDC_[string toupper $mode])
  named_reference_sdc $source [file join $build sbm_top.$mode.sdc] \
    [chosen_reference clk] [chosen_reference pclk] $figures
}
