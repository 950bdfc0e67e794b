# ============================================================================
# edit.tcl : the die's east edge moved 2.16 um out
# ============================================================================

foreach lef $::env(EDIT_LEFS) {
  read_lef $lef
}
read_def $::env(EDIT_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(2.16 * $dbu)}] [$die yMax]]

write_def $::env(EDIT_OUT)
