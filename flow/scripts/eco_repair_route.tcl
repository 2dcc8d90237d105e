source [file join [file dirname [info script]] common.tcl]

read_stage eco_repair_place
# nets of the pins where an earlier attempt stopped
set file [open [file join $build eco_repair_nets.txt]]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set iterm [[block] findITerm $name]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    error "no net for $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_repair: the wires of [llength $names] more nets taken out"

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-$::env(TOP_TOP_LAYER) -clock M4-$::env(TOP_TOP_LAYER)
detailed_route -output_drc [file join $build eco_repair_drc.rpt] -droute_end_iter 8 -verbose 1
puts "eco_repair: [detailed_route_num_drvs] routing violations after the repair"
write_db [file join $build eco_repair.odb]

# parasitics and timing, in a session of their own
set names [file join [file dirname [info script]] net_names.tcl]
exec openroad -no_init -exit -threads $::env(THREADS) -log [file join $build eco_repair_extract.log] << "
  read_db [file join $build eco_repair.odb]
  source $names
  rename_clashing_nets
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file join $build eco_repair.spef]
" >@ stdout 2>@ stderr
