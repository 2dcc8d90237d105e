source [file join [file dirname [info script]] common.tcl]

read_stage eco_close_place

# As in the patch's route, eight passes.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-$::env(TOP_TOP_LAYER) -clock M4-$::env(TOP_TOP_LAYER)
detailed_route -output_drc [file join $build eco_close_drc.rpt] -droute_end_iter 8 -verbose 1
puts "eco_close: [detailed_route_num_drvs] routing violations after the route"

# guard strips out
set file [open [file join $build eco_close_keepouts.txt]]
set keepouts [split [string trim [read $file]] "\n"]
close $file
set removed 0
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$key in $keepouts} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $keepouts]} {
  error "$removed of [llength $keepouts] guard strips found"
}
write_db [file join $build eco_close.odb]

# parasitics, in a session of their own
set names [file join [file dirname [info script]] net_names.tcl]
exec openroad -no_init -exit -threads $::env(THREADS) -log [file join $build eco_close_extract.log] << "
  read_db [file join $build eco_close.odb]
  source $names
  rename_clashing_nets
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file join $build eco_close.spef]
" >@ stdout 2>@ stderr
