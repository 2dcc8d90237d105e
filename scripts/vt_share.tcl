source [file join [file dirname [info script]] read_level.tcl]

set databases [dict create \
  sbm_slice [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/sbm_slice/final.odb"}] \
  sbm_top [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/sbm_top/final.odb"}]]
set limit 25.0
set flavours {SL SLVT L LVT R RVT}
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# cells by threshold voltage
# Fill, decap and tap cells carry no logic and are left out of the count.
set counts [dict create]
set copies 0
dict for {level path} $databases {
  if {[catch {read_level $level $path} block]} {
    fail "SLVT share, $level: can't run: $block"
    continue
  }
  set tally [dict create SLVT 0 LVT 0 RVT 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "sbm_slice"} {
        incr copies
      }
      continue
    }
    if {[$master getType] in $physical} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict incr tally [dict get $flavours $tag]
    } else {
      lappend unknown [$master getName]
    }
  }
  if {[llength $unknown] > 0} {
    fail "SLVT share, $level: can't run: no threshold voltage in the names\
      [join [lrange [lsort -unique $unknown] 0 4] {, }]"
    continue
  }
  dict set counts $level $tally
}

proc share {level tally} {
  global limit
  set cells [tcl::mathop::+ {*}[dict values $tally]]
  if {$cells == 0} {
    fail "SLVT share, $level: can't run: no cells"
    return
  }
  set parts [lmap flavour {SLVT LVT RVT} {
    format "%s %.1f%%" $flavour [expr {100.0 * [dict get $tally $flavour] / $cells}]
  }]
  set slvt [expr {100.0 * [dict get $tally SLVT] / $cells}]
  set line [format "SLVT share, %s: %.1f%% of %d cells (limit %.0f%%, %s)" \
    $level $slvt $cells $limit [join $parts {, }]]
  if {$slvt <= $limit} {
    puts "ok $line"
  } else {
    fail $line
  }
}

dict for {level tally} $counts {
  share $level $tally
}

# whole design
# The slice's cells count once for every copy that the top places.
if {[dict size $counts] < 2} {
  fail "SLVT share, whole design: can't run without both levels"
} elseif {$copies == 0} {
  fail "SLVT share, whole design: can't run: the top places no sbm_slice"
} else {
  set whole [dict create]
  foreach flavour {SLVT LVT RVT} {
    dict set whole $flavour [expr {$copies * [dict get $counts sbm_slice $flavour] + \
      [dict get $counts sbm_top $flavour]}]
  }
  share "whole design ($copies x sbm_slice and sbm_top)" $whole
}

exit [expr {$failures > 0}]
