source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] budget_reference.tcl]
source [file join [file dirname [info script]] slvt.tcl]

# Timing of the clock leaf repair's result at one corner in one mode, with that corner
# alone loaded, as sign-off reads it (eco_clock_leaf.tcl runs it).
# CLOCK_LEAF_IN, CLOCK_LEAF_SPEF   database and its extracted wires
# CLOCK_LEAF_CORNER                slow or fast
# CLOCK_LEAF_SDC                   func or shift
read_db $::env(CLOCK_LEAF_IN)
source [file join [file dirname [info script]] net_names.tcl]
rename_clashing_nets
set corner $::env(CLOCK_LEAF_CORNER)
read_timing $corner
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
  read_slvt [list $corner]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set spef $::env(CLOCK_LEAF_SPEF)
read_spef $spef
set ::clock_tree_built 1
set mode $::env(CLOCK_LEAF_SDC)
set sdc $::env(SDC_[string toupper $mode])
if {$level eq "sbm_top"} {
  set sdc [mean_reference_sdc $sdc [file join $build eco_clock_leaf_timing.$mode.$corner.sdc]]
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set name [dict get {slow SS fast FF} $corner]
puts [format "eco_clock_leaf: %s %s setup %.1f ps, hold %.1f ps" $mode $name \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -violators
