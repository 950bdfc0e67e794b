# ============================================================================
# repair_helpers.tcl : timing repair and recovery after the clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------
if {[env_var_exists_and_non_empty REPAIR_DONT_USE]} {
  set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
}

# ----------------------------------------------------------------------------
# Nets of the revisions
# ----------------------------------------------------------------------------
# REVISION_NETS lists the nets that a revision loads or routes again. The
# repairs add no buffer on them, since each revision was mapped onto these
# nets as they stand, and recovery keeps their cells. They are free again
# once the stage's repairs are done, for the scan re-stitch and the ECO.
proc ::revision_nets_kept {flag} {
  foreach net $::revision_nets {
    $net setDoNotTouch $flag
  }
}

set ::revision_nets {}
set ::revision_drivers {}
if {[env_var_exists_and_non_empty REVISION_NETS]} {
  set channel [open $::env(REVISION_NETS) r]
  set listed 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    incr listed
    lassign $line net_name driver_name driver_master
    if {$driver_name ne "-" && [string match *_ASAP7_75t_* $driver_master]} {
      lappend ::revision_drivers $driver_name $driver_master
    }
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL"} {
      lappend ::revision_nets $net
    }
  }
  close $channel
  revision_nets_kept 1
  utl::info FLW 160 "[llength $::revision_nets] of $listed listed revision nets found and kept from buffering"
}

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------
# Hold repair may also use the library's hold cells
# (HOLD_REPAIR_CELLS), which the platform's don't-use list bars: one hold
# cell stands where a chain of two or three buffers stood. They are barred
# again afterwards, so that no setup or slew repair takes them as buffers.
proc ::repair_timing_helper {args} {
  set margins {}
  append_env_var margins SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var margins HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var margins TNS_END_PERCENT -repair_tns 1

  set hold_only [expr {[lsearch -exact $args -hold] >= 0}]
  set setup_only [expr {[lsearch -exact $args -setup] >= 0}]
  set rest [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]

  if {!$hold_only} {
    log_cmd repair_timing -setup {*}$margins {*}$rest -verbose
  }
  if {[info exists ::recovery_before_hold] && $::recovery_before_hold} {
    recover_cells
    set ::recovery_before_hold 0
  }
  if {!$setup_only} {
    set hold_cells {}
    if {[env_var_exists_and_non_empty HOLD_REPAIR_CELLS]} {
      set hold_cells [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
      unset_dont_use $hold_cells
    }
    log_cmd repair_timing -hold {*}$margins {*}$rest -verbose
    if {[llength $hold_cells]} {
      set_dont_use $hold_cells
    }
  }

  # The revisions' ECO joins spares to these nets later
  revision_nets_kept 0
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------
# Once timing is repaired, cells on paths with slack go back to RVT and to
# smaller drives, within RECOVERY_SETUP_MARGIN and the hold margin. Spares
# and the clock tree stay as placed. So does every cell on a net of
# REVISION_NETS, driver and loads, since each revision's timing was taken
# with these cells as they stand and its load slows their edges.
# Each change goes to recovery.rpt among the reports.
# Recovery runs between the setup and hold repairs of global routing, so
# that hold is mended on the cells as they stay.
set ::recovery_before_hold [expr {[env_var_exists_and_non_empty RECOVER_POWER] && $::env(RECOVER_POWER) != 0}]
proc ::recover_power_helper {} {}

proc ::recover_cells {} {
  set block [ord::get_db_block]

  set kept [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      dict set kept $name 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set kept [[$iterm getInst] getName] 1
        }
      }
    }
  }

  foreach net $::revision_nets {
    foreach iterm [$net getITerms] {
      dict set kept [[$iterm getInst] getName] 1
    }
  }

  # A listed driver takes back the cell that the revisions were timed
  # against, since a net that the repairs named can't be found again. It
  # and the loads of its net stay as they are.
  set restored 0
  set mismatched 0
  foreach {name master_name} $::revision_drivers {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} continue

    # A list taken from another netlist can name a cell of another function
    regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} function
    regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master_name {} listed_function
    if {$function ne $listed_function} {
      incr mismatched
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
      incr restored
    }
    dict set kept $name 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          dict set kept [[$load getInst] getName] 1
        }
      }
    }
  }
  utl::info FLW 164 "$restored drivers of the revisions' nets restored to their listed cells"
  if {$mismatched} {
    utl::warn FLW 165 "$mismatched listed drivers are cells of another function, left as they are"
  }

  set touch_names {}
  foreach name [dict keys $kept] {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touch_names $name
    }
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  log_cmd repair_timing -recover_power $::env(RECOVER_POWER) \
    -setup_margin $::env(RECOVERY_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  foreach name $touch_names {
    [$block findInst $name] setDoNotTouch 0
  }

  # Changes by kind
  set report_file $::env(REPORTS_DIR)/recovery.rpt
  if {[env_var_exists_and_non_empty RECOVERY_REPORT]} {
    set report_file $::env(RECOVERY_REPORT)
  }
  set report [open $report_file w]
  puts $report "# instance old_master new_master"
  set vt_changes 0
  set size_changes 0
  set kept_changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    puts $report "$name $old $new"
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $old -> old_cell old_vt
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $new -> new_cell new_vt
    if {$old_vt ne $new_vt} {
      incr vt_changes
    }
    if {$old_cell ne $new_cell} {
      incr size_changes
    }
    if {[dict exists $kept $name]} {
      incr kept_changed
    }
  }
  close $report
  utl::info FLW 162 "Recovery: $vt_changes cells to another threshold voltage, $size_changes to another size, $kept_changed kept cells changed"
  if {$kept_changed} {
    utl::error FLW 163 "Recovery changed $kept_changed cells that it must keep"
  }
}
