# super-low threshold cells for the top's closing swaps (25% of cells allowed)
proc read_slvt {corners} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(SLVT_LEF)
  }
  set lists [dict create slow SLVT_SLOW_LIBS fast SLVT_FAST_LIBS typical SLVT_TYPICAL_LIBS]
  foreach corner $corners {
    foreach lib $::env([dict get $lists $corner]) {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}
