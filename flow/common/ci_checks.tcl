# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks after placement
# ============================================================================

# CHECK_DB is a database after global placement, CHECK_SDC its constraints,
# CHECK_LIBS the Liberty files and CHECK_REPORTS a folder for the findings.
# Each check prints one PASS or FAIL line, and the script exits with 1 if
# any fails.

set failed 0

proc verdict {name passed text} {
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    set ::failed 1
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set reports $::env(CHECK_REPORTS)
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The timer only warns about a pattern that matches nothing. Each object
# query is wrapped so that an empty answer without -quiet is recorded.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::sta::$command ::sta::checked_$command
  proc ::sta::$command {args} [string map [list @COMMAND@ $command] {
    set objects [uplevel 1 [list ::sta::checked_@COMMAND@ {*}$args]]
    if {![llength $objects] && "-quiet" ni $args} {
      lappend ::unmatched "@COMMAND@ [join $args]"
    }
    return $objects
  }]
  rename ::$command {}
  interp alias {} ::$command {} ::sta::$command
}

read_sdc $::env(CHECK_SDC)

foreach query $unmatched {
  puts "     unmatched: $query"
}
verdict sdc_matches [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] object queries of [file tail $::env(CHECK_SDC)] match nothing"

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------
set setup_file $reports/check_setup.rpt
set clean [check_setup -verbose > $setup_file]
set channel [open $setup_file r]
set findings [split [string trim [read $channel]] "\n"]
close $channel
foreach line [lrange $findings 0 19] {
  puts "     $line"
}
verdict constrained $clean "check_setup: [llength [lsearch -all $findings Warning*]] warnings"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is placed and fixed, inside the core, on the manufacturing
# grid and clear of every other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} {
  set grid 1
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name is off the manufacturing grid at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "     $fault"
}
verdict macros [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
  "[llength $macros] macros, [llength $macro_faults] faults"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Global placement leaves cells off the rows, so the cells are legalised in
# this session only and the result is checked against the fixed macros.
set legal [expr {![catch {
  detailed_placement
  check_placement -verbose -report_file_name $reports/placement.rpt
} message]}]
verdict placement $legal [expr {$legal ? "legalised and checked" : "$message, faults in placement.rpt"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  set error_file $reports/grid_$net.rpt
  file delete $error_file
  set joined [expr {![catch {check_power_grid -net $net -error_file $error_file} message]}]
  if {!$joined && [file exists $error_file]} {
    set message "$message, unconnected shapes in [file tail $error_file]"
  }
  verdict power_$net $joined [expr {$joined ? "every shape and terminal joined" : $message}]
}

exit $failed
