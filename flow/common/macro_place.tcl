# ============================================================================
# macro_place.tcl : macro columns facing a central logic column
# ============================================================================

# MACRO_WEST_COLUMN and MACRO_EAST_COLUMN list macro masters from south to
# north. Each entry takes the next instance of that master, by name. The west
# column is mirrored so that the pins, which every fakeram has on its left
# edge, face the logic column as those of the east column do.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------
set free_macros [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend free_macros [$master getName] $inst
  }
}

proc take_macro {master_name} {
  upvar free_macros free_macros
  if {![dict exists $free_macros $master_name] || ![llength [dict get $free_macros $master_name]]} {
    utl::error FLW 10 "No instance of $master_name left for the macro columns"
  }
  set instances [dict get $free_macros $master_name]
  dict set free_macros $master_name [lrange $instances 1 end]
  return [lindex $instances 0]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Each column is stacked from the core's south edge, flush with the die's
# west or east edge.
foreach {side orient} {west MY east R0} {
  set y [$core yMin]
  foreach master_name $::env(MACRO_[string toupper $side]_COLUMN) {
    set inst  [take_macro $master_name]
    set width [[$inst getMaster] getWidth]
    set x [expr {$side eq "west" ? [$die xMin] : [$die xMax] - $width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 11 [format "%-40s %s %s at %.3f %.3f" [$inst getName] $side $orient \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set y [expr {$y + [[$inst getMaster] getHeight]}]
  }
  if {$y > [$core yMax]} {
    utl::error FLW 12 "The $side macro column is [expr {double($y - [$core yMin]) / $dbu}] um high, over the core"
  }
}

dict for {master_name instances} $free_macros {
  if {[llength $instances]} {
    utl::error FLW 13 "Macros in no column: [lmap inst $instances {$inst getName}]"
  }
}
