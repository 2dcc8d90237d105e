yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
set libs $::env(SLOW_LIBS)
set vt_tag $::env(PRIMARY_VT_TAG)

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}

# cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# read and elaborate
# The hardened slice stays a black box at the top, so the top netlist instantiates sbm_slice.
set slang_args [list --top $level --ignore-assertions]
if {$level eq "sbm_top"} {
  lappend slang_args --blackboxed-module sbm_slice
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# The frontend hands the slice's generate index to each black-box instance as a parameter,
# which the slice does not have, so strip every parameter from those instances.
if {$level eq "sbm_top"} {
  foreach line [split [tee -q -s result.string dump $level/t:sbm_slice] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name $level/t:sbm_slice
    }
  }
}

# generic synthesis
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flop names follow their registers
splitnets
yosys rename -wire t:*DFF*

# flops with a scan twin only
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# timing-driven mapping
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $file "set_load 3.9"
close $file
abc -D $::env(ABC_DELAY_PS) -constr $constraints {*}$liberty {*}$dont_use \
  -script "+strash;dch;map {D};topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
check -assert -mapped

# reports
set stat_file $build/synth_stat.txt
tee -o $stat_file stat {*}$liberty

set file [open $stat_file a]
set total 0
foreach vt {L R SL} {
  set count($vt) [llength [tee -q -s result.string select -list $level/t:*_ASAP7_75t_$vt]]
  incr total $count($vt)
}
set flops [llength [tee -q -s result.string select -list $level/t:DFF*_ASAP7_75t_* $level/t:SDF*_ASAP7_75t_*]]
set gates [llength [tee -q -s result.string select -list $level/t:ICG*_ASAP7_75t_*]]
puts $file "ASAP7 cells: $total"
foreach vt {L R SL} {
  puts $file [format "%sVT cells: %d (%.1f%%)" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
puts $file "flops: $flops"
puts $file "clock gates: $gates"
close $file

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
