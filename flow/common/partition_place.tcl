# ============================================================================
# partition_place.tcl : row of partitions above the south spine
# ============================================================================

# PARTITION_ROW names the partition instances from west to east. The row is
# centred on the die, PARTITION_CHANNEL apart, and stands on the spine of
# height PARTITION_SPINE. Every partition keeps R0, so that its pins on the
# south edge face the spine.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set channel [expr {round($::env(PARTITION_CHANNEL) * $dbu)}]
set spine   [expr {round($::env(PARTITION_SPINE) * $dbu)}]

set partitions {}
set row_width 0
foreach name $::env(PARTITION_ROW) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 30 "No partition instance $name"
  }
  lappend partitions $inst
  incr row_width [[$inst getMaster] getWidth]
}
incr row_width [expr {([llength $partitions] - 1) * $channel}]

# Whole placement sites from the die's west edge
set site [expr {round(0.054 * $dbu)}]
set x [expr {([$die xMin] + [$die xMax] - $row_width) / 2 / $site * $site}]
set y [expr {[$die yMin] + $spine}]
# place_macro moves a partition by at most a track, so that its pins lie on
# the top's routing tracks.
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 31 [format "%-10s %-10s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set x [expr {[$box xMax] + $channel}]
}

# Every macro must have a place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    utl::error FLW 32 "Macro [$inst getName] has no place in the row"
  }
}
