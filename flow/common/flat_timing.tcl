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
