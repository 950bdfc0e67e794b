# ============================================================================
# eco_timing.tcl : setup and hold of a routed level at one corner
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set summary [open $::env(TIMING_OUT) a]
puts $summary [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" $::env(TIMING_LABEL) $::env(TIMING_CORNER) \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary

report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
