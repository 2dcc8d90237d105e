# Opens a level's .odb, or a .def with the kit's LEFs, in a database of its own, so
# that one session can hold both levels.
proc read_level {level path} {
  if {![file readable $path]} {
    error "no $path"
  }
  set database [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    set lefs $::env(FLOW_HOME)/platforms/asap7/lef
    odb::read_lef $database $lefs/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      odb::read_lef $database $lefs/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    odb::read_lef $database $lefs/fakeram_256x128.lef
    odb::read_lef $database $lefs/fakeram7_256x32.lef
    if {$level eq "sbm_top"} {
      odb::read_lef $database [file join [file dirname [file dirname $path]] sbm_slice sbm_slice.lef]
    }
    odb::read_def [$database getTech] $path
  } else {
    odb::read_db $database $path
  }
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName]"
  }
  return $block
}
