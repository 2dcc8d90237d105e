# The committed top SDC names the clk budget reference that the layout stages were built
# against. The closing ECO and the delivered SDC count instead from the register nearest the
# mean clock arrival over the top's own registers in the layout at hand, which is where
# sign-off, timing the slices by their views, puts the mean.

proc sdc_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# the block from '# budget reference' to the pclk reference, as committed
proc reference_block {text path} {
  set start [string first "# budget reference\n" $text]
  set end [string first "set apb_outside \[at_mean_arrival pclk\]\n" $text]
  if {$start < 0 || $end < $start} {
    error "$path has no budget reference block ending in the pclk reference"
  }
  set end [expr {$end + [string length "set apb_outside \[at_mean_arrival pclk\]\n"] - 1}]
  if {[string first "set outside " [string range $text $start $end]] < 0} {
    error "$path sets no clk reference in its budget reference block"
  }
  return [list $start $end]
}

# a copy of the SDC whose clk and pclk budgets count from at_mean_arrival
proc mean_reference_sdc {source target} {
  set text [sdc_text $source]
  lassign [reference_block $text $source] start end
  set block "# budget reference\nset outside \[at_mean_arrival clk\]\nset apb_outside \[at_mean_arrival pclk\]\n"
  write_text $target [string replace $text $start $end $block]
  return $target
}

# the register clock pin that at_mean_arrival chose for a clock in this session
proc chosen_reference {clock} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    error "at_mean_arrival chose [llength $names] references for $clock"
  }
  return [string range [lindex $names 0] [string length $clock,] end]
}

# its arrival, midway between early and late, and the mean, in ps at each corner
proc reference_figures {clock} {
  set label [chosen_reference $clock]
  set pin $::clock_arrival::chosen($clock,$label)
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set figures {}
  dict for {corner time} [dict get $rising $name] {
    lappend figures $corner [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]]
  }
  return $figures
}

# the delivered SDC: the committed one with both references named
proc named_reference_sdc {source target clk_pin pclk_pin figures} {
  set text [sdc_text $source]
  lassign [reference_block $text $source] start end
  set block "# budget reference
# Written by flow/scripts/reference.tcl from [file tail $source] and the final layout.
# The budgets count from the registers nearest the mean clock arrival over the top's own
# registers at SS, TT and FF, where sign-off, with the slices timed by their views, places
# the reference. A flat reader's at_mean_arrival would count the slices' registers as well.
"
  foreach line $figures {
    append block "# $line\n"
  }
  append block "set outside \[list -clock clk -reference_pin \[get_pins {$clk_pin}\]\]
set apb_outside \[list -clock pclk -reference_pin \[get_pins {$pclk_pin}\]\]
"
  write_text $target [string replace $text $start $end $block]
}
