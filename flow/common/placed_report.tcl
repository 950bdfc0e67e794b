# ============================================================================
# placed_report.tcl : slack, area and thresholds after placement
# ============================================================================

set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells by threshold
# ----------------------------------------------------------------------------
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}

set out [open $report_file w]
puts $out [format "%-28s %10d" "standard cells" $cells]
puts $out [format "%-28s %10.1f um2" "standard-cell area" $area]
foreach {flavor name} {L LVT R RVT SL SLVT} {
  puts $out [format "%-28s %10d %6.1f%%" $name [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / max($cells, 1)}]]
}

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
puts $out [format "%-28s %10.1f ps" "worst slack, slow" [worst_slack -max -scene slow]]
puts $out [format "%-28s %10.1f ps" "total negative slack, slow" [total_negative_slack -max -scene slow]]

# ----------------------------------------------------------------------------
# One stage on its own
# ----------------------------------------------------------------------------
# STAGE_REPORT names a stage, STAGE_REPORT_FROM its start pins and
# STAGE_REPORT_TO the registers that it ends at, whose D pins are the ends.
set stage_paths {}
if {[info exists ::env(STAGE_REPORT)] && $::env(STAGE_REPORT) ne ""} {
  set stage_from [get_pins $::env(STAGE_REPORT_FROM)]
  set stage_to {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */D $name]} continue
    foreach pattern $::env(STAGE_REPORT_TO) {
      if {[string match $pattern $name]} {
        lappend stage_to $pin
        break
      }
    }
  }
  set stage_paths [find_timing_paths -from $stage_from -to $stage_to -path_delay max -group_path_count 1 -scene slow]
  set stage_slack [expr {[llength $stage_paths] ? [format %10.1f [get_property [lindex $stage_paths 0] slack]] : "no path"}]
  puts $out [format "%-28s %10s ps" "$::env(STAGE_REPORT) stage slack, slow" $stage_slack]
  puts $out [format "%-28s %10s" "$::env(STAGE_REPORT) stage" "[llength $stage_from] start pins, [llength $stage_to] end pins"]
}
close $out

if {[llength $stage_paths]} {
  report_checks -from $stage_from -to $stage_to -path_delay max -scene slow -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
}

report_checks -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay max -scene slow -group_path_count 200 -format end >> $report_file

puts [exec sed -n {/^Startpoint/q;p} $report_file]
