# ============================================================================
# report_stage.tcl : slack, hold and electrical summary of one stage
# ============================================================================

# report_stage NAME writes REPORTS_DIR/NAME_timing.rpt: setup at the slow
# corner, hold at both, clock latency and skew, limit violations and the
# stage named by STAGE_REPORT on its own. The summary goes to the log too.
proc report_stage {stage} {
  set report_file $::env(REPORTS_DIR)/${stage}_timing.rpt
  set lines {}

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------
  lappend lines [format "%-32s %10.1f ps" "setup worst slack, slow" [worst_slack -max -scene slow]]
  lappend lines [format "%-32s %10.1f ps" "setup total negative, slow" [total_negative_slack -max -scene slow]]
  foreach scene {slow fast} {
    lappend lines [format "%-32s %10.1f ps" "hold worst slack, $scene" [worst_slack -min -scene $scene]]
    lappend lines [format "%-32s %10.1f ps" "hold total negative, $scene" [total_negative_slack -min -scene $scene]]
  }

  if {[info exists ::env(STAGE_REPORT)] && $::env(STAGE_REPORT) ne ""} {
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
    set paths [find_timing_paths -from [get_pins $::env(STAGE_REPORT_FROM)] -to $stage_to \
      -path_delay max -group_path_count 1 -scene slow]
    if {[llength $paths]} {
      lappend lines [format "%-32s %10.1f ps" "$::env(STAGE_REPORT) stage slack, slow" \
        [get_property [lindex $paths 0] slack]]
    }
  }

  # --------------------------------------------------------------------------
  # Clock
  # --------------------------------------------------------------------------
  # Register clock pins only: macros and clock gates are left out
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set clock_name [get_name $clock]
    foreach scene {slow fast} {
      set early {}
      set late {}
      foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        if {1 in [lmap output [get_pins -of_objects $inst -filter "direction == output"] {sta::is_clock $output}]} continue
        with_output_to_variable text [list report_arrival -scene $scene $pin]
        if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> min max]} {
          lappend early $min
          lappend late $max
        }
      }
      if {[llength $late]} {
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
        lappend lines [format "%-32s %10.1f ps, %.1f to %.1f, %d registers" "$clock_name latency, $scene" \
          $mean [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]]
      }
    }
  }

  # --------------------------------------------------------------------------
  # Limits and cells
  # --------------------------------------------------------------------------
  foreach kind {slew capacitance fanout} {
    set count {}
    catch {set count [sta::max_${kind}_violation_count]}
    lappend lines [format "%-32s %10s" "max $kind violations" $count]
  }

  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend lines [format "%-32s %10d" "standard cells" $cells]
  lappend lines [format "%-32s %10d" "buffers" $buffers]
  lappend lines [format "%-32s %10.1f um2" "standard-cell area" $area]

  set out [open $report_file w]
  puts $out [join $lines "\n"]
  close $out
  puts "Stage $stage\n[join $lines "\n"]"

  report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_file
  report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_file
}
