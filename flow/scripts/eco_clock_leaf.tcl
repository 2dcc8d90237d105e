source [file join [file dirname [info script]] common.tcl]

# clock leaf repair
# The closing ECO routes the clock nets again with the rest of the block, after the tree was
# built and checked, and a threshold swap (eco_clock_slew.tcl) cannot reach every clock pin
# that the new wires put over the sign-off's limit of 60 ps at TT (run r34: req_llr[102]
# at 60.8 ps with its leaf buffer already at the super-low threshold). This stage splits the
# clock nets whose register clock pins are over a threshold, with a local route of the nets
# it touches (eco_clock_leaf_edit.tcl, eco_clock_leaf_route.tcl), and measures every register
# clock pin again on the routed and extracted result. A round whose result still has a pin
# over the limit is followed by another, and the stage stops with an error if the last
# round leaves one, or if the route leaves a marker. Each session of its own:
#   edit: the splits, legalized, with new guides for the nets they touch
#   route: the local route, run again with a pin's net added where it stops with DRT-1231
#   extract: the parasitics of the routed database
#   check: the slew at every register clock pin at TT in both modes
#   timing: setup and hold at SS and FF in both modes, each corner alone, for the record
#
# CLOCK_LEAF_SOURCE, CLOCK_LEAF_SOURCE_SPEF: the database and its extracted wires
# (at the top the clock slew swap's database, eco_clock_slew.odb, on the repair stage's
# wires, eco_repair.spef, since a swap changes no wire).
set source [expr {[info exists ::env(CLOCK_LEAF_SOURCE)] ? $::env(CLOCK_LEAF_SOURCE) :
  [file join $build eco_clock_slew.odb]}]
set source_spef [expr {[info exists ::env(CLOCK_LEAF_SOURCE_SPEF)] ? $::env(CLOCK_LEAF_SOURCE_SPEF) :
  [file join $build eco_repair.spef]}]
# The first round splits every net with a pin over 58 ps, 2 ps inside the limit, since a
# local route lengthens some wires; a later round only those over the limit.
# CLOCK_LEAF_FIRST and CLOCK_LEAF_MAX set the two for a trial on another database.
set first_threshold [expr {[info exists ::env(CLOCK_LEAF_FIRST)] ? $::env(CLOCK_LEAF_FIRST) : 58.0}]
set limit [expr {[info exists ::env(CLOCK_LEAF_MAX)] ? $::env(CLOCK_LEAF_MAX) : 60.0}]
set rounds 3

set here [file dirname [info script]]
set session_threads $::env(THREADS)

proc session {log script args} {
  global session_threads
  set threads $session_threads
  if {[dict exists $args threads]} {
    set threads [dict get $args threads]
    dict unset args threads
  }
  set saved [array get ::env]
  dict for {name value} $args {
    set ::env(CLOCK_LEAF_$name) $value
  }
  set failed [catch {
    exec openroad -exit -no_init -threads $threads -log $log $script >@ stdout 2>@ stderr
  } message]
  foreach name [array names ::env CLOCK_LEAF_*] {
    if {![dict exists $saved $name]} {
      unset ::env($name)
    }
  }
  array set ::env $saved
  return [list $failed $message]
}

proc result {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set result [dict create splits {} over {}]
  foreach line $lines {
    switch -- [lindex $line 0] {
      worst {dict set result worst [lindex $line 1]; dict set result worst_pin [lindex $line 2]}
      pins {dict set result pins [lindex $line 1]}
      over {dict set result count [lindex $line 1]}
      pin {dict lappend result over [lrange $line 1 2]}
      split {dict lappend result splits [lrange $line 1 end]}
      default {error "$path: unparsed line '$line'"}
    }
  }
  foreach key {worst pins count} {
    if {![dict exists $result $key]} {
      error "$path has no $key line"
    }
  }
  return $result
}

set db $source
set spef $source_spef
set edited 0
for {set round 1} {$round <= $rounds} {incr round} {
  set threshold [expr {$round == 1 ? $first_threshold : $limit}]
  set prefix [file join $build eco_clock_leaf_$round]
  lassign [session $prefix.edit.log [file join $here eco_clock_leaf_edit.tcl] \
    IN $db SPEF $spef MODE edit SDC func LIMIT $threshold ROUND $round \
    OUT $prefix.place.odb NETS $prefix.nets.txt RESULT $prefix.edit.txt] failed message
  if {$failed} {
    error "round $round: the edit session stopped: $message"
  }
  set edit [result $prefix.edit.txt]
  puts "eco_clock_leaf: round $round, worst [dict get $edit worst] ps at [dict get $edit worst_pin],\
    [dict get $edit count] of [dict get $edit pins] pins over $threshold ps, [llength [dict get $edit splits]] nets split"
  if {[dict get $edit count] == 0} {
    break
  }
  set edited $round

  # local route, run again with the net of a pin where it stops with DRT-1231
  set extra {}
  set attempts 4
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set file [open $prefix.extra.txt w]
    puts $file [join [lsort -unique $extra] "\n"]
    close $file
    set log $prefix.route_$attempt.log
    lassign [session $log [file join $here eco_clock_leaf_route.tcl] threads $::env(ROUTE_THREADS) \
      PLACE $prefix.place.odb EXTRA $prefix.extra.txt ROUTED $prefix.route.odb DRC $prefix.drc.rpt] \
      failed message
    if {!$failed} {
      break
    }
    set file [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {[llength $pins] == 0} {
      error "round $round: the route stopped: $message"
    }
    lappend extra [lindex $pins 1]
    puts "eco_clock_leaf: round $round, route attempt $attempt stopped on [lindex $pins 1], its net joins the list"
  }
  if {$failed} {
    error "round $round: the route stopped in each of $attempts attempts"
  }

  # parasitics, in a session of their own
  set names [file join $here net_names.tcl]
  exec openroad -no_init -exit -threads $::env(THREADS) -log $prefix.extract.log << "
    read_db $prefix.route.odb
    source $names
    rename_clashing_nets
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $prefix.route.spef
  " >@ stdout 2>@ stderr
  set db $prefix.route.odb
  set spef $prefix.route.spef
}

# every register clock pin at TT, in both modes, on the last routed wires
set over 0
foreach mode {func shift} {
  set path [file join $build eco_clock_leaf_check.$mode.txt]
  lassign [session [file join $build eco_clock_leaf_check.$mode.log] [file join $here eco_clock_leaf_edit.tcl] \
    IN $db SPEF $spef MODE check SDC $mode LIMIT $limit ROUND 0 RESULT $path] failed message
  if {$failed} {
    error "the $mode check stopped: $message"
  }
  set check [result $path]
  puts "eco_clock_leaf: $mode mode, worst register clock slew at TT [dict get $check worst] ps at\
    [dict get $check worst_pin], [dict get $check count] of [dict get $check pins] pins over $limit ps"
  incr over [dict get $check count]
}
if {$over > 0} {
  error "$over register clock pins over $limit ps at TT (both modes counted) after $edited rounds of splits"
}

# setup and hold at each corner in each mode, for the record
foreach corner {slow fast} {
  foreach mode {func shift} {
    lassign [session [file join $build eco_clock_leaf_timing.$mode.$corner.log] \
      [file join $here eco_clock_leaf_timing.tcl] IN $db SPEF $spef CORNER $corner SDC $mode] failed message
    if {$failed} {
      error "the $mode timing at $corner stopped: $message"
    }
  }
}

file copy -force $spef [file join $build eco_clock_leaf.spef]
file copy -force $db [file join $build eco_clock_leaf.odb]
puts "eco_clock_leaf: [expr {$edited ? "$edited rounds of splits" : "no split"}], result written"
