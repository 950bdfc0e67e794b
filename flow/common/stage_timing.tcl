# ============================================================================
# stage_timing.tcl : one stage of a routed level timed against the period
# ============================================================================

# Reads a routed database with its parasitics and the constraints given
# (the functional ones without the layout's setup reserve), and appends to
# STAGE_OUT the worst setup slack at the slow corner of the paths from
# STAGE_REPORT_FROM into the D pins of STAGE_REPORT_TO, with the start and
# end of that path, under the label STAGE_LABEL.

foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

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
if {![llength $stage_from] || ![llength $stage_to]} {
  puts "ERROR: the stage has [llength $stage_from] start pins and [llength $stage_to] end pins"
  exit 1
}
set paths [find_timing_paths -from $stage_from -to $stage_to -path_delay max -group_path_count 1]
if {![llength $paths]} {
  puts "ERROR: no timed path through the stage"
  exit 1
}
set path [lindex $paths 0]
set out [open $::env(STAGE_OUT) a]
puts $out [format "%-8s %-22s %8.1f ps  %s -> %s" $::env(STAGE_LABEL) "$::env(STAGE_REPORT) stage, SS" \
  [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $out
report_checks -from $stage_from -to $stage_to -path_delay max
