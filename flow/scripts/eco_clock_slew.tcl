source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] budget_reference.tcl]
source [file join [file dirname [info script]] slvt.tcl]

# clock slew at TT
# The closing ECO routes the clock nets again with the rest, and in run r34 one register's
# clock pin read 62.8 ps at TT in sign-off (req_llr[102], against 60 ps). A clock buffer or
# inverter that drives a register clock pin over 58 ps at TT steps one threshold down,
# which keeps its footprint and metal.
if {$level ne "sbm_top"} {
  error "the clock slew swap is the top's"
}
read_stage eco_repair
source [file join [file dirname [info script]] net_names.tcl]
rename_clashing_nets

read_timing typical
read_slvt {typical}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file join $build eco_repair.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc [mean_reference_sdc $::env(SDC_FUNC) [file join $build eco_clock_slew.func.sdc]]
set_propagated_clock [all_clocks]
read_spef $spef

proc faster_master {name} {
  foreach {from to} {R L L SL} {
    if {[regexp "^(.*)_ASAP7_75t_$from\$" $name -> base]} {
      return ${base}_ASAP7_75t_$to
    }
  }
  return ""
}

set clock_slew_limit 58.0
set drivers [dict create]
set worst 0.0
# The slices' clock pins are left out: sign-off counts them as no register, and a faster
# branch buffer would move a slice's whole clock.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend clock_pins $pin
  }
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      dict set drivers [$inst getName] [list [$driver instance] [faster_master $master] $slew]
    }
  }
}
puts "eco_clock_slew: worst register clock slew at TT [format %.1f $worst] ps"
dict for {name entry} $drivers {
  lassign $entry instance faster slew
  if {$faster ne "" && [llength [get_lib_cells -quiet */$faster]] > 0} {
    replace_cell $instance [lindex [get_lib_cells */$faster] 0]
    puts "eco_clock_slew: $name to $faster ([format %.1f $slew] ps at a sink)"
  }
}
set worst 0.0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew ne "INF"} {
    set worst [expr {max($worst, $slew)}]
  }
}
puts "eco_clock_slew: worst register clock slew at TT [format %.1f $worst] ps after the swap"
write_db [file join $build eco_clock_slew.odb]
