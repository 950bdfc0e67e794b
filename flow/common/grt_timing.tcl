# ============================================================================
# grt_timing.tcl : setup repair at global routing, hold left to the routes
# ============================================================================

# The global-route estimate read long clock branches of the top up to 28 ps
# late at FF. Timing repair here mends every hold miss that it sees, even
# with setup alone asked for, and added 606 to 1,241 buffers that the routed
# layout did not need. The hold buffers that this repair adds are taken out
# again, and hold is mended on the routed layout (route_timing.tcl). Setup
# repair stays, because the long wires from the partitions' ports missed
# setup by 68 ps without it.
source $::env(FLOW_COMMON_DIR)/repair_helpers.tcl
rename repair_timing_helper repair_timing_helper_both

proc grt_hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc repair_timing_helper {args} {
  set before [dict create]
  foreach name [grt_hold_buffers] {
    dict set before $name 1
  }
  repair_timing_helper_both -setup {*}$args

  set added {}
  foreach name [grt_hold_buffers] {
    if {![dict exists $before $name]} {
      lappend added $name
    }
  }
  if {[llength $added]} {
    remove_buffers {*}$added
  }
  utl::info FLW 85 "[llength $added] hold buffers of the global-route repair taken out again"
}
