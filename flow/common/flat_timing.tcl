# ============================================================================
# flat_timing.tcl : timing of the whole engine across its hierarchy
# ============================================================================

set corner $::env(FLAT_CORNER)
source [file join [file dirname [info script]] flat_load.tcl]

# Slack at this corner
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).hold

set setup_ps [expr {$setup_slack * 1e12}]
set hold_ps [expr {$hold_slack * 1e12}]
set tns_ps [expr {$setup_tns * 1e12}]
puts [format "flat %s setup slack  %8.1f ps" $corner $setup_ps]
puts [format "flat %s setup TNS    %8.1f ps" $corner $tns_ps]
puts [format "flat %s hold slack   %8.1f ps" $corner $hold_ps]

# Macro derates
# Each macro's clock-to-output delay, late and early, against the same delay
# with every derate taken off, which must show the 10% of a typical view.
proc macro_arcs {} {
  set arcs {}
  foreach inst [get_cells -hierarchical * -filter "is_memory == 1"] {
    set name [get_full_name $inst]
    set clock [get_pins $name/clk]
    set output [lindex [get_pins $name/rd_out*] 0]
    set late [expr {[get_property $output arrival_max] - [get_property $clock arrival_max_rise]}]
    set early [expr {[get_property $output arrival_min] - [get_property $clock arrival_min_rise]}]
    lappend arcs [list $name $late $early]
  }
  return $arcs
}

set derated [macro_arcs]
unset_timing_derate
set plain [macro_arcs]

set late_ratios {}
set early_ratios {}
set underated {}
foreach arc $derated base $plain {
  lassign $arc name late early
  set late_ratio [expr {$late / [lindex $base 1]}]
  set early_ratio [expr {$early / [lindex $base 2]}]
  lappend late_ratios $late_ratio
  lappend early_ratios $early_ratio
  if {$late_ratio < 1.0999 || $early_ratio > 0.9001} {
    lappend underated [format "%s late %.3f early %.3f" $name $late_ratio $early_ratio]
  }
}
puts [format "flat %s macro derate %d macros, late %.3f to %.3f, early %.3f to %.3f" $corner \
  [llength $derated] [tcl::mathfunc::min {*}$late_ratios 9] [tcl::mathfunc::max {*}$late_ratios 0] \
  [tcl::mathfunc::min {*}$early_ratios 9] [tcl::mathfunc::max {*}$early_ratios 0]]
if {[llength $derated] == 0 || [llength $underated] > 0} {
  foreach line [lrange $underated 0 4] {
    puts "  $line"
  }
  puts "FAIL flat macro derate at $corner: [llength $underated] of [llength $derated] macros under 10%"
  exit 1
}

# Setup is judged at the slow corner and hold at the fast one
if {$corner eq "SS" && $setup_ps < 0} {
  puts "FAIL flat setup at $corner"
  exit 1
}
if {$corner eq "FF" && $hold_ps < 0} {
  puts "FAIL flat hold at $corner"
  exit 1
}
puts "PASS flat timing at $corner"
