source [file join [file dirname [info script]] common.tcl]

# The last setup and hold misses are patched on the routed database (eco.tcl), and the
# fill goes into the patched one: at the top after the closing ECO, its threshold swaps,
# the repair of its last slew pins and markers, the clock slew swap and the clock leaf
# repair (eco_clock_leaf.tcl); at the slice the ECO's, or the clock patch after it
# (eco_clock.tcl, SLICE_FILL_SOURCE).
read_stage [expr {$level eq "sbm_slice" ? $::env(SLICE_FILL_SOURCE) : "eco_clock_leaf"}]

# nets that share a name with an instance take a suffix, or the netlist does not read
source [file join [file dirname [info script]] net_names.tcl]
puts "finish: [rename_clashing_nets] nets renamed"

# fill
# Fillers come in every threshold flavour that the database holds, so that each implant
# row stays continuous: the top's closing swaps bring in the super-low threshold.
set fillers {}
foreach vt [concat $::env(SYNTH_VT) SLVT] {
  set tag [string map {VT ""} $vt]
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    set master [format %s_ASAP7_75t_%s $name $tag]
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      lappend fillers $master
    }
  }
}
filler_placement $fillers
global_connect
check_placement

write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog [file join $build final.v]

# parasitics for the timing views
read_timing slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build final.spef]
