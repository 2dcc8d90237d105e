source [file join [file dirname [info script]] flat_design.tcl]

# sessions
# Each mode and corner is timed in an sta session of its own, on one thread. At most four
# run at once, since a flat session takes up to 4.2 GB. The figures are the lines that
# start with ok or FAIL in each log.
proc finish_session {session} {
  lassign $session mode corner log channel
  set failed [catch {close $channel}]
  set file [open $log]
  set lines [regexp -all -inline -line {^(?:ok|FAIL) .*$} [read $file]]
  close $file
  if {[llength $lines] == 0} {
    set lines [list "FAIL flat timing, $mode, $corner: the session stopped, see $log"]
    set failed 1
  }
  puts [join $lines "\n"]
  return $failed
}

if {![info exists ::env(MODE)]} {
  set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS TT FF"}]
  set status 0
  set running {}
  foreach mode $modes {
    foreach corner $corners {
      if {[llength $running] == 4} {
        set status [expr {[finish_session [lindex $running 0]] || $status}]
        set running [lrange $running 1 end]
      }
      set log [file join $reports flat_timing_${mode}_$corner.log]
      set channel [open "|env MODE=$mode CORNER=$corner sta -no_init -no_splash -exit [info script] >$log 2>@1" w]
      lappend running [list $mode $corner $log $channel]
    }
  }
  foreach session $running {
    set status [expr {[finish_session $session] || $status}]
  }
  exit $status
}

set mode $::env(MODE)
set corner $::env(CORNER)
sta::set_thread_count 1

if {[catch {load_design sbm_top $mode $corner} message]} {
  puts "FAIL flat timing, $mode, $corner: can't run: $message"
  exit 1
}

# reports
set report [file join $reports flat_timing_${mode}_$corner.rpt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# figures
# The search through the slice boundary takes over a minute at the top, so its paths
# serve both the figure line and the report.
# A design with no timed path reads an infinite slack, which fails like a negative one.
set boundary {}
foreach copy $slice_copies {
  lappend boundary {*}[get_pins $copy/*]
}
sta::set_report_path_format full_clock_expanded
set failures 0
foreach {check path_delay} {setup max hold min} {
  set figure "$check, $mode, $corner"
  set worst [worst_slack -$path_delay]
  set total [total_negative_slack -$path_delay]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "FAIL $figure: no timed path"
    incr failures
    continue
  }
  set crossing [find_timing_paths -path_delay $path_delay -through $boundary \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $crossing] == 0} {
    puts "FAIL $figure: no timed path crosses the slice boundary"
    incr failures
    continue
  }
  sta::redirect_file_append_begin $report
  sta::report_path_ends $crossing
  sta::redirect_file_end
  set path [lindex $crossing 0]
  set crossing_slack [get_property $path slack]
  set crossing_text [format "%.1f ps from %s to %s" $crossing_slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set verdict [expr {$worst >= 0.0 ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, worst across the slice boundary %s" \
    $verdict $figure $worst $total $crossing_text]
}
exit [expr {$failures > 0}]
