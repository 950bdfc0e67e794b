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
# The spare height of a column is shared out between its macros, less two
# track a macro for the moves of place_macro. Abutted, a router's wire to the
# lowest pin of the upper macro (rd_out[0], 0.048 um above its edge) broke
# the M4 spacing to the macro below.
set track [ord::microns_to_dbu 0.048]
foreach {side orient} {west MY east R0} {
  set masters $::env(MACRO_[string toupper $side]_COLUMN)
  set stack 0
  foreach master_name $masters {
    incr stack [[[ord::get_db] findMaster $master_name] getHeight]
  }
  set gap 0
  if {[llength $masters] > 1} {
    set gap [expr {max(0, ([$core dy] - $stack - [llength $masters] * $track) / ([llength $masters] - 1))}]
  }

  set y [$core yMin]
  foreach master_name $masters {
    set inst  [take_macro $master_name]
    set width [[$inst getMaster] getWidth]
    set x [expr {$side eq "west" ? [$die xMin] : [$die xMax] - $width}]

    # place_macro moves the macro by at most a track, so that its pins lie
    # on the routing tracks, which the mirrored copies otherwise miss.
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 11 [format "%-40s %s %s at %.3f %.3f" [$inst getName] $side $orient \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set y [expr {[$box yMax] + $gap}]
  }
  if {$y - $gap > [$core yMax]} {
    utl::error FLW 12 "The $side macro column is [expr {double($y - [$core yMin]) / $dbu}] um high, over the core"
  }
}

dict for {master_name instances} $free_macros {
  if {[llength $instances]} {
    utl::error FLW 13 "Macros in no column: [lmap inst $instances {$inst getName}]"
  }
}
