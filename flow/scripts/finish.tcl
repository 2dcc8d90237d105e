source [file join [file dirname [info script]] common.tcl]

read_stage route

# fill
filler_placement [lmap name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  format %s_ASAP7_75t_%s $name $vt_tag
}]
global_connect
check_placement

write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog [file join $build final.v]

# parasitics for the timing views
read_timing slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build final.spef]
