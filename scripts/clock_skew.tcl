source [file join [file dirname [info script]] flat_design.tcl]

set limits [dict create sbm_slice 80.0 hierarchy 100.0]

# sessions
# Each scope and corner is timed in an sta session of its own. The sessions run at once,
# on one thread each. The figures are the lines that start with ok or FAIL in each log.
if {![info exists ::env(SKEW_SCOPE)]} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
  set sessions {}
  foreach corner $corners {
    foreach scope [dict keys $limits] {
      set log [file join $reports clock_skew_${scope}_$corner.log]
      set channel [open "|env SKEW_SCOPE=$scope CORNER=$corner sta -no_init -no_splash -exit [info script] >$log 2>@1" w]
      lappend sessions $scope $corner $log $channel
    }
  }
  set status 0
  foreach {scope corner log channel} $sessions {
    if {[catch {close $channel}]} {
      set status 1
    }
    set file [open $log]
    set lines [regexp -all -inline -line {^(?:ok|FAIL) .*$} [read $file]]
    close $file
    if {[llength $lines] == 0} {
      set lines [list "FAIL clock skew, $scope, $corner: the session stopped, see $log"]
      set status 1
    }
    puts [join $lines "\n"]
  }
  exit $status
}

set scope $::env(SKEW_SCOPE)
set corner $::env(CORNER)
set figure "clock skew, $scope, $corner"
set limit [dict get $limits $scope]
sta::set_thread_count 1

if {[catch {load_design [expr {$scope eq "hierarchy" ? "sbm_top" : "sbm_slice"}] func $corner} message]} {
  puts "FAIL $figure: can't run: $message"
  exit 1
}

# register latencies
# A register's latency is the arrival of the rising clk edge at its clock pin, midway
# between the early and late arrival, so the derates cancel. SRAM clock pins and clock
# gates are not registers here, and neither are registers of other clocks.
set clocked [dict create]
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
  dict set clocked [get_full_name $pin] 1
}
set latencies [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram* [[[$pin instance] cell] name]]} {
    continue
  }
  set name [get_full_name $pin]
  if {![dict exists $clocked $name]} {
    lappend unclocked $name
  }
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [[[$pin instance] cell] name]]} {
    continue
  }
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  set group [expr {[regexp {^(u_slice\d+)/} $name -> copy] ? $copy : "own"}]
  dict lappend latencies $group [list [expr {($early + $late) / 2.0}] $name]
}

if {[dict size $latencies] == 0} {
  puts "FAIL $figure: can't run: no register is clocked by clk"
  exit 1
}

set report [open [file join $reports clock_skew_${scope}_$corner.rpt] w]
set everything {}
dict for {group entries} $latencies {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts $report [format "%-8s %6d registers, latency %7.1f to %7.1f ps, spread %6.1f ps" \
    $group [llength $sorted] $earliest $latest [expr {$latest - $earliest}]]
  puts $report "         earliest $earliest_pin"
  puts $report "         latest   $latest_pin"
  lappend everything {*}$sorted
}
set everything [lsort -real -index 0 $everything]
lassign [lindex $everything 0] earliest earliest_pin
lassign [lindex $everything end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts $report [format "all      %6d registers, latency %7.1f to %7.1f ps, skew %6.1f ps" \
  [llength $everything] $earliest $latest $skew]
foreach name $unclocked {
  puts $report "no clock at $name"
}
close $report

set verdict [expr {$skew <= $limit && [llength $unclocked] == 0 ? "ok" : "FAIL"}]
set detail [format "%.1f ps over %d registers (limit %.0f ps), earliest %s, latest %s" \
  $skew [llength $everything] $limit $earliest_pin $latest_pin]
if {[llength $unclocked] > 0} {
  append detail ", [llength $unclocked] registers get no clock"
}
puts "$verdict $figure: $detail"
exit [expr {$verdict eq "ok" ? 0 : 1}]
